Integration
===========

``aniso`` is a flat hard block: one placed and routed level on ASAP7 with
nine ``fakeregfile_128x64`` register files inside it, closed for 850 MHz at
SS (0.63 V, 100 C) with hold checked at FF. Each of the GPU's 48 shader cores
holds one instance. This guide tells you, as the owner of the GPU top level,
how to place, supply, clock, reset and time the block from its hand-off
views. What is seen at the ports is specified in the interface document.

Every figure below comes from run route-4 (``runs/route-4.rst``): its
reports, its sign-off output and its final database ``7_eco_final.odb``.
The Liberty files, the SDC files and the acceptance results were written
from that database by the present ``flow/views.tcl`` and
``scripts/accept_views.sh``, since route-4's own view session wrote one SDC
and Liberty files without the block's OCV. Route-4 ended SIGNOFF FAIL on
one hold path at FF and on two clock checks. The block was signed off
later, at commit 3cb5eac (run route-8, SIGNOFF PASS, its views accepted by
``scripts/accept_views.sh``), whose tree, repairs and routing differ from
route-4's, so the figures below are route-4's and not yet those of the
signed-off block. The README's table gives route-8's sign-off figures,
among them +0.19 ps of hold at FF on the input path from ``ret_data[40]``,
and 2.08% of static IR drop on VDD.

Views
-----

``make views`` writes the views into ``build/flow/views/`` from
``build/flow/7_eco_final.odb``, each corner and each mode in an OpenROAD
session of its own. ``make eco`` writes the GDS and the DEF beside the
database. ``make accept-views`` uses the views as you would, in fresh
sessions that never open the database, and prints PASS or FAIL for each
check.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 50

   * - File
     - Make target
     - Corner
     - How it was checked (route-4)
   * - ``7_eco_final.gds``, ``7_eco_final.def``
     - ``make eco``
     - none
     - DRC and LVS of the sign-off run (PASS). The DEF is the reference of
       the LEF check.
   * - ``aniso.lef``
     - ``make views``
     - none
     - Size, every pin's shapes and layer, sides and obstructions against
       the DEF: PASS
   * - ``aniso.v``
     - ``make views``
     - none
     - Read and linked in the flat timing sessions with no warning. Fillers
       and tap cells are left out (they hold no devices).
   * - ``aniso_ss.spef``, ``aniso_ff.spef``
     - ``make views``
     - SS, FF
     - Read with the netlist in the flat timing sessions. The kit has one
       extraction corner, so both files hold the same parasitics.
   * - ``aniso.func.sdc``
     - ``make views``
     - SS and FF
     - Read alone with the netlist; ``check_setup`` clean: PASS
   * - ``aniso.shift.sdc``
     - ``make views``
     - SS and FF
     - Read alone with the netlist; every port has a delay, and
       ``check_setup`` reports only the 11,936 endpoints behind clock gates
       that OpenSTA leaves untimed in this mode: PASS in route-5 (see Scan)
   * - ``aniso_ss.lib``
     - ``make views``
     - SS
     - Model in a top level against the flat block, port by port: see
       Acceptance
   * - ``aniso_ff.lib``
     - ``make views``
     - FF
     - As at SS

Outline and pins
----------------

The block is a rectangle of 206.388 x 137.700 um with its origin at the
lower-left corner, long axis east to west. Its core is 202.068 x 133.380 um.
Every signal pin sits on the outline. North and south pins are on M5
(0.024 um wide, 0.084 um deep), east and west pins on M4 (0.084 x
0.024 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - North
     - M5
     - ``req_*`` (342) in the west half, ``res_*`` (270) in the east half,
       ``clk`` and ``rst_n`` at the middle
   * - South
     - M5
     - ``prb_*`` (357) and ``ret_*`` (336), each lane's bits under its lane
       column, ``prb_count`` and ``prb_credit`` at the middle
   * - West
     - M4
     - ``l1_in_*`` (273) at the height of the macro row, ``ring_clk``,
       ``ring_rst_n``, ``ring_in_*`` (30 in all), ``scan_en`` and
       ``scan_in`` (18 in all) above it
   * - East
     - M4
     - ``l1_out_*`` (273) at the height of the macro row, ``ring_out_*``
       (28) and ``scan_out`` (17) above it

Signals route on M2 to M7 inside the block, and M1 carries the cell pins and
rails. The supply grid uses M1, M2 and M5 to M9. The LEF obstructs M1 to M9
(and the threshold-voltage implant layers) over the whole outline, with the
pins cut out, so the top must not route over the block on any metal. Your
wires reach the block only at its pins.

Power
-----

The supply pins are the block's M9 straps: ten ``VDD`` and ten ``VSS``
straps, vertical, 1.6 um wide at a 21.6 um pitch, from y = 2.151 to
135.549 um. Below them the grid has horizontal M8 straps of the same width
and pitch, M7 straps (0.544 um at 10.8 um), M6 and M5 straps over the core,
and M1 and M2 rails. Connect your grid to the M9 pin straps from above,
through V9 vias to your Pad-layer straps, along as much of their length as
your pitch allows. M9 is obstructed between the pins, so your own M9 straps
must stop at the outline.

The sign-off run measured the block's static IR drop with the M9 pin straps
as ideal sources, on the isotropic workload with the pass-through busy, at
TT (0.70 V): 1.87% (13.1 mV) on VDD and 1.52% (10.6 mV) on VSS. The limit is
3% per rail for the block and the top together, since the drops add, so
your grid may drop at most 1.13% (7.9 mV) on VDD and 1.48% (10.4 mV) on VSS
from the bumps to the block's M9 pins. The IR figures use the
specification's 1.8 mW for each register file and are estimates.

The block draws 95.4 mW at TT on the isotropic workload (sign-off power
check, route-4). The register files' share rests on their typical view, so
this figure is an estimate.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Shift mode
   * - ``clk``
     - north, middle
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``ring_clk``
     - west
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Both clocks are buffered inside the block. The insertion delay that you
balance your tree against is the mean arrival of the rising edge at the
block's registers, counted from the block's clock pin with no driver in
front of it. It is written in the header of each Liberty file.

.. list-table::
   :header-rows: 1

   * - Figure (route-4 database)
     - SS
     - FF
   * - ``clk``, mean register arrival behind the pin
     - 284.9 ps
     - 178.7 ps
   * - ``ring_clk``, mean register arrival behind the pin
     - 137.3 ps
     - 89.8 ps
   * - ``clk``, earliest and latest register arrival behind the pin
       (``min_clock_tree_path``, ``max_clock_tree_path``, rising edge)
     - 235.8 to 417.3 ps
     - 137.8 to 263.8 ps
   * - ``clk``, mean arrival with the specification's driver (BUFx2) on the
       pin, as sign-off measures it
     - 349.2 ps
     - 196.0 ps

The port budgets of the interface document (530 ps for requests and
results, 470 ps for probes and returns, 640 ps for the pass-through, 40% of
the period for the ring and scan ports) are the time outside the block, and
they count from the mean register arrival, not from the clock pin. Let *A*
be the arrival of your clock at the block's clock pin and *L* the mean
register arrival behind the pin from the table above. Against your clock's
source edge, the block's ports then need:

.. list-table::
   :header-rows: 1

   * - Port
     - Setup (``-max``)
     - Hold (``-min``)
   * - Input
     - ``set_input_delay`` budget + *A* + *L*
     - ``set_input_delay`` *A* + *L*
   * - Output
     - ``set_output_delay`` budget - (*A* + *L*)
     - ``set_output_delay`` -(*A* + *L*)

With the Liberty model your tool finds *A* itself at the block's clock pin,
so the table is what your budgeting must hold your own logic to. The
acceptance below applies exactly these delays.

The SDC views carry the same rule in their own terms: each port delay refers
to one register whose clock arrival is nearest the mean at SS and FF
(``-reference_pin``), ``u_accum.g_lane[2].u_lane.sum_q[66]`` for ``clk`` and
``u_ring.u_node.held_bias[3]`` for ``ring_clk`` in the functional mode.

The two clocks are asynchronous inside the block, and every crossing passes
a two-flop synchronizer or a toggle-qualified held value. The SDC bounds the
crossings by one core period with ``set_max_delay -ignore_clock_latency`` and
removes their hold checks. No crossing reaches a port, so you need no
exception between the two clocks at the top.

Resets
------

Each reset pin is synchronized by two flip-flops in its own domain. Both
clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - A reset of this domain alone
   * - ``rst_n``
     - 32 ``clk`` cycles
     - Discards every quad in the block, with no result. The ring registers
       keep their values. When it ends, the core reloads the configuration
       from the ring side and holds ``req_ready`` low until it has (at most
       4 ``ring_clk`` and 8 ``clk`` cycles). The error flags read 0.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - Returns the ring registers to their reset values and sends them to
       the core. Quads past the front end keep the configuration they were
       given. The error flags are not changed.

The texel address unit must be reset by ``rst_n`` together with the block
and drop every probe and credit it holds within the 32 cycles. The L1
pass-through has no reset. ``rst_n`` is timed inside the block to its
synchronizer within one core period, with no hold check, so at the top it
needs only a clean edge. The Liberty model has a setup arc for it, but that
arc counts from the clock pin while the block's own bound leaves the clock
latency out, so the model does not reproduce the bound.

Register ring
-------------

The ring runs through the 48 blocks as a daisy chain: connect each block's
``ring_out_*`` to the next block's ``ring_in_*`` and the last block's
``ring_out_*`` back to the ring controller. All blocks share ``ring_clk``
and ``ring_rst_n``. A packet is addressed by hop count: ``ring_in_node`` 0
is for this block, any other node from 1 to 62 is passed on decremented by
one, and 63 marks a reply, which every block passes on unchanged. The
controller therefore addresses the *n*-th block after it (from 0) with node
*n*, which reaches up to 63 blocks. A write is consumed by its block. A read
turns into a reply with node 63 and the register's value. Every block
delays a packet by three ``ring_clk`` cycles, so a reply from any block
reaches the controller 48 x 3 = 144 cycles (14.4 us) after the request
leaves it. The register map is in the interface document.

The ring ports have 40% of the 10 ns period outside the block. Inside, the
block uses little of the rest: at SS the worst setup slack is 5.79 ns on
``ring_in_*`` and 5.70 ns on ``ring_out_*`` (route-4 database, flat timing
of the acceptance), so a block-to-block hop on the ring has several
nanoseconds for the wire and your ``ring_clk`` skew. Hold at the ring inputs
has 15.4 ps at FF, which your ``ring_clk`` skew between neighbouring blocks
must not exceed less the wire delay between them.

``make ring-chain`` simulates two chained blocks; it was not part of
route-4.

Scan
----

The block has 17 scan chains of ASAP7 SDFH flops, whose output inverts, so a
chain inverts once per flop. ``scan_in`` and ``scan_en`` enter on the west
edge and ``scan_out`` leaves on the east edge. ``scan_en`` at 1 also holds
every clock gate open.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Inversions end to end
   * - 0, 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``clk``
     - 648
     - even
   * - 3, 6, 9, 12, 15
     - ``clk``
     - 649
     - odd
   * - 16
     - ``ring_clk``
     - 118
     - even

In the shift mode both clocks run at 10 ns (100 MHz) with ``scan_en`` at 1,
so loading the longest chain takes 649 shifts, 6.49 us. The shift
simulation of route-4 shifted a pattern through all 17 chains of the final
database with no wrong bit.

The shift-mode SDC holds ``scan_en`` at 1 with ``set_case_analysis``.
OpenSTA then takes every clock gate's clock arc as constant and times no
register behind a gate, which leaves 11,936 endpoints unconstrained
(acceptance, route-4 and route-5 databases). The same happens with the
source constraints on the database, so shift-mode timing of the gated
registers is not covered by these views; sign-off times them and passed
them in route-5. The acceptance checks that every port of the shift SDC has
a delay and counts the untimed endpoints. The Liberty files model the
functional mode only.

L1 pass-through
---------------

The L1 load-return bus (``l1_in_*`` to ``l1_out_*``, 273 bits) crosses the
block west to east with exactly two ``clk`` cycles of latency: an entry
register within 10 um of the west pins and an exit register within 10 um of
the east pins, neither with a reset. The bus pins lie on M4 at the height of
the macro row. Between the two registers the bus runs east along M6: in the
route-4 layout the nets on the entry and exit registers have 40.9 mm of
their 69.9 mm of wire on M6, and their long M6 runs lie between y = 9.6 and
56.0 um (median 33.3 um), over the macro row (about 16 to 50 um). The
budget is 640 ps outside the block on each side. At SS the block leaves
41.2 ps of setup slack on ``l1_in_*`` and 326.8 ps on ``l1_out_*``.

Timing model
------------

``aniso_ss.lib`` and ``aniso_ff.lib`` are extracted timing models of the
functional mode, written by ``write_timing_model`` from the block with its
extracted parasitics. OpenSTA sets the derates aside while it builds a
model, so the block's OCV (5% early and late on cells and nets, 10% on the
register files' delays and setup) is put into its annotated delays first.
The arcs therefore carry the block's own OCV. Apply your OCV to your own
cells and nets and not to the block instance (``set_timing_derate -early
1.0 -cell_delay`` and ``-late 1.0`` on the instance).

Each input has a setup and a hold arc to its clock. Each output has two
clock-to-output arcs, the latest arrival and the earliest. The earliest is
conditioned on ``!scan_en``, so hold ``scan_en`` at 0 with
``set_case_analysis`` at the top to use it. ``scan_en`` has no arc in the
functional mode.

The model sees each pin as a lumped capacitance (the pin's wire and loads).
Your driver into that capacitance is a little slower than into the RC
network the flat block sees, which the acceptance below measures.

Estimates
---------

``fakeregfile_128x64`` has a typical Liberty view only, which is used at SS
and FF, and no layout. These figures rest on it and are estimates:

- every timing figure of a path through a register file, and the clock tree
  figures of ``clk`` (its clock pins load the tree); no port arc of the
  Liberty files runs through a register file or from a register clocked on
  a net that a register file's clock pin loads (written in each file's
  header);
- the static IR drop (1.87% and 1.52%) and the power (95.4 mW);
- DRC and LVS take the register files as their LEF pins.

Acceptance
----------

``scripts/accept_views.sh`` (``make accept-views``) checks the views as the
top owner uses them, each step in a fresh OpenROAD or OpenSTA session that
reads only the views, the DEF and the platform's libraries. It fails on a
check that fails, on a step that cannot run and on any warning or error in
a session's log that it cannot explain. The one warning it accepts is
OpenSTA skipping timing groups on output pins in the platform's own
libraries (STA-1212). With ``--self-test`` it spoils one view of each kind
and shows that its check fails.

For the timing model, a top netlist instantiates ``aniso`` from the Liberty
file. Its ports are driven by BUFx2 and loaded with 5 fF, carry the budgets
of the interface document counted from the mean register arrival, and
``scan_en`` is held at 0. The same ports of the flat block (``aniso.v``,
its SPEF and ``aniso.func.sdc``, in its own session) are timed with the same
driver and load. The setup and hold slack through every port is compared,
and the worst of each port group is listed. ``rst_n`` is compared only for
the presence of its arc, for the reason given under Resets.

Tolerance. The model and the flat block differ only where a port meets its
environment. The top's driver sees a lumped pin capacitance and the flat
block's driver the RC network of the port's wire, so each driver is a little
slower in the top. On the clock pin this moves every register's clock by
the same amount: all input setup slacks rise and hold slacks fall by
3.8 ps at SS and 3.5 ps at FF, as the common shift of all groups
shows. On a data pin it moves that port's data by up to 3.5 ps further.
The output arcs' load tables add under 0.5 ps at 5 fF. The sum, rounded up,
gives the tolerance of 8 ps at both corners. The model is optimistic by up
to this amount for setup at the block's inputs (6.5 ps at SS) and for hold
at its outputs (7.0 ps at SS), so keep 8 ps of margin on those paths.

The acceptance of the route-4 views gave PASS for the LEF, the functional
SDC and the Liberty files at SS and FF, and FAIL for the shift SDC, which
it then judged on check_setup alone. With the shift SDC judged by its port
delays, the views of run route-5 (the ECO rounds on route-4's routed block)
passed every check. Each self-test failed as it should: the SS model less the setup arc of
``l1_in_valid`` (missing arc), the functional SDC less the output delays of
``req_ready``, and the LEF less its M7 obstruction. The worst slack of each
port group, in ps, with the largest difference of a single port (model less
flat):

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Check
     - Pins
     - SS flat
     - SS model
     - FF flat
     - FF model
     - Largest port difference (SS / FF)
   * - ``req_``
     - input
     - setup
     - 341
     - 91.68
     - 95.50
     - 324.27
     - 327.75
     - +3.84 / +3.52
   * - ``req_``
     - input
     - hold
     - 341
     - 48.10
     - 47.30
     - 17.84
     - 15.48
     - -6.01 / -6.96
   * - ``req_``
     - output
     - setup
     - 1
     - 344.17
     - 340.58
     - 472.41
     - 468.33
     - -3.59 / -4.08
   * - ``req_``
     - output
     - hold
     - 1
     - 85.20
     - 91.28
     - 38.95
     - 43.70
     - +6.08 / +4.75
   * - ``res_``
     - input
     - setup
     - 1
     - 201.39
     - 205.20
     - 388.80
     - 392.32
     - +3.81 / +3.52
   * - ``res_``
     - input
     - hold
     - 1
     - 59.86
     - 56.60
     - 25.46
     - 20.91
     - -3.26 / -4.55
   * - ``res_``
     - output
     - setup
     - 269
     - 419.02
     - 417.99
     - 518.75
     - 516.44
     - -4.22 / -4.63
   * - ``res_``
     - output
     - hold
     - 269
     - 88.49
     - 92.67
     - 38.65
     - 42.20
     - +6.76 / +5.35
   * - ``prb_``
     - input
     - setup
     - 1
     - 254.65
     - 261.15
     - 447.60
     - 452.82
     - +6.50 / +5.22
   * - ``prb_``
     - input
     - hold
     - 1
     - 66.65
     - 61.89
     - 34.98
     - 29.45
     - -4.76 / -5.53
   * - ``prb_``
     - output
     - setup
     - 356
     - 254.31
     - 253.08
     - 460.18
     - 457.79
     - -3.96 / -4.40
   * - ``prb_``
     - output
     - hold
     - 356
     - 105.77
     - 109.68
     - 47.43
     - 50.70
     - +6.60 / +5.14
   * - ``ret_``
     - input
     - setup
     - 336
     - 320.74
     - 324.55
     - 490.95
     - 494.46
     - +6.46 / +5.38
   * - ``ret_``
     - input
     - hold
     - 336
     - 46.88
     - 45.69
     - 11.98
     - 9.50
     - -4.43 / -4.73
   * - ``l1_``
     - input
     - setup
     - 273
     - 41.18
     - 44.15
     - 275.32
     - 277.46
     - +3.81 / +3.50
   * - ``l1_``
     - input
     - hold
     - 273
     - 92.61
     - 88.45
     - 36.87
     - 32.05
     - -4.16 / -4.82
   * - ``l1_``
     - output
     - setup
     - 273
     - 326.81
     - 325.51
     - 411.69
     - 408.45
     - -4.38 / -4.77
   * - ``l1_``
     - output
     - hold
     - 273
     - 106.98
     - 111.17
     - 52.77
     - 56.33
     - +6.86 / +5.49
   * - ``ring_``
     - input
     - setup
     - 29
     - 5794.52
     - 5799.12
     - 5876.85
     - 5881.61
     - +4.61 / +4.78
   * - ``ring_``
     - input
     - hold
     - 29
     - 46.11
     - 42.99
     - 15.40
     - 11.11
     - -3.27 / -4.48
   * - ``ring_``
     - output
     - setup
     - 28
     - 5704.18
     - 5701.09
     - 5838.00
     - 5833.68
     - -3.27 / -4.44
   * - ``ring_``
     - output
     - hold
     - 28
     - 148.98
     - 153.98
     - 74.83
     - 79.63
     - +5.06 / +4.85
   * - ``scan_``
     - input
     - setup
     - 17
     - 385.90
     - 389.72
     - 526.60
     - 530.12
     - +4.60 / +4.77
   * - ``scan_``
     - input
     - hold
     - 17
     - 52.54
     - 51.46
     - 21.93
     - 18.99
     - -3.08 / -4.42
   * - ``scan_``
     - output
     - setup
     - 17
     - 437.77
     - 436.57
     - 550.98
     - 546.28
     - -4.47 / -4.74
   * - ``scan_``
     - output
     - hold
     - 17
     - 110.76
     - 115.07
     - 53.77
     - 57.39
     - +7.00 / +5.52
