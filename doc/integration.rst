Integration
===========

``aniso`` is a flat hard block: one placed and routed level on ASAP7 with
nine ``fakeregfile_128x64`` register files inside it, closed for 850 MHz at
SS (0.63 V, 100 C) with hold checked at FF. Each of the GPU's 48 shader cores
holds one instance. This guide tells you, as the owner of the GPU top level,
how to place, supply, clock, reset and time the block from its hand-off
views. What is seen at the ports is specified in the interface document.

Every figure below comes from run route-8 (``runs/route-8.rst``), the
whole run of commit 3cb5eac that ended SIGNOFF PASS: its reports, its
sign-off output, its final database ``7_eco_final.odb``, and the views and
acceptance results that ``make signoff`` wrote from that database in the
same run. Release 1.0 is commit e2ff31a, with the same design and flow
files. Its release run (run release-1.0, ``runs/release-1.0.rst``) built
the same layout and the same views from an empty build, and its sign-off
and acceptance figures equal route-8's.

Views
-----

``make views`` writes the views into ``build/flow/views/`` from
``build/flow/7_eco_final.odb``, each corner and each mode in an OpenROAD
session of its own. ``make eco`` writes the GDS and the DEF beside the
database. ``make accept-views`` uses the views as you would, in fresh
sessions that never open the database, and prints PASS or FAIL for each
check.

The LEF and the two Liberty files of release 1.0 are also committed, in
``views/``: take those. Each says in its header that ``make views``
generated it. Sign-off's ``rebuilt`` check compares them with the files
that each build writes, and fails when the LEF differs or a Liberty figure
differs by more than 1% or 0.5 ps; ``runs/release-1.0.rst`` gives the
builds that were compared. The GDS, DEF, netlist, SPEF and SDC files are
not committed: build them with ``make eco`` and ``make views``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 50

   * - File
     - Make target
     - Corner
     - How it was checked (route-8, and again in release-1.0)
   * - ``7_eco_final.gds``, ``7_eco_final.def``
     - ``make eco``
     - none
     - DRC and LVS of the sign-off run (PASS). The DEF is the reference of
       the LEF check.
   * - ``aniso.lef``
     - ``make views``
     - none
     - Size, every pin's shapes and layer, sides and obstructions against
       the DEF: PASS. Committed as ``views/aniso.lef``; sign-off's
       ``rebuilt`` check found it equal to the one built: PASS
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
       that OpenSTA leaves untimed in this mode: PASS (see Scan)
   * - ``aniso_ss.lib``
     - ``make views``
     - SS
     - Model in a top level against the flat block, port by port: see
       Acceptance. Committed as ``views/aniso_ss.lib``; ``rebuilt``: 0
       entries differ from the one built
   * - ``aniso_ff.lib``
     - ``make views``
     - FF
     - As at SS. Committed as ``views/aniso_ff.lib``; ``rebuilt``: 0
       entries differ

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
TT (0.70 V): 2.08% (14.6 mV) on VDD and 1.51% (10.6 mV) on VSS. The limit is
3% per rail for the block and the top together, since the drops add, so
your grid may drop at most 0.92% (6.4 mV) on VDD and 1.49% (10.4 mV) on VSS
from the bumps to the block's M9 pins. The IR figures use the
specification's 1.8 mW for each register file and are estimates.

The block draws 93.7 mW at TT on the isotropic workload (sign-off power
check). The register files' share rests on their typical view, so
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

   * - Figure
     - SS
     - FF
   * - ``clk``, mean register arrival behind the pin
     - 275.2 ps
     - 168.5 ps
   * - ``ring_clk``, mean register arrival behind the pin
     - 107.4 ps
     - 71.5 ps
   * - ``clk``, earliest and latest register arrival behind the pin
       (``min_clock_tree_path``, ``max_clock_tree_path``, rising edge)
     - 233.5 to 373.0 ps
     - 137.5 to 226.4 ps
   * - ``clk``, mean arrival with the specification's driver (BUFx2) on the
       pin, as sign-off measures it
     - 325.8 ps
     - 186.8 ps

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
(``-reference_pin``), ``u_front.u_queue.head_request[151]`` for ``clk`` and
``u_ring.u_node.first_data[7]`` for ``ring_clk`` in the functional mode.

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
``ring_in_*`` and 5.68 ns on ``ring_out_*`` (flat timing
of the acceptance), so a block-to-block hop on the ring has several
nanoseconds for the wire and your ``ring_clk`` skew. Hold at the ring inputs
has 18.6 ps at FF, which your ``ring_clk`` skew between neighbouring blocks
must not exceed less the wire delay between them.

``make ring-chain`` simulates two chained blocks; it is not part of
``make signoff``.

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
simulation of route-8 shifted a pattern through all 17 chains of the final
database with no wrong bit.

The shift-mode SDC holds ``scan_en`` at 1 with ``set_case_analysis``.
OpenSTA then takes every clock gate's clock arc as constant and times no
register behind a gate, which leaves 11,936 endpoints unconstrained
(acceptance). The same happens with the
source constraints on the database, so shift-mode timing of the gated
registers is not covered by these views; sign-off times them and passed
them. The acceptance checks that every port of the shift SDC has
a delay and counts the untimed endpoints. The Liberty files model the
functional mode only.

L1 pass-through
---------------

The L1 load-return bus (``l1_in_*`` to ``l1_out_*``, 273 bits) crosses the
block west to east with exactly two ``clk`` cycles of latency: an entry
register within 10 um of the west pins and an exit register within 10 um of
the east pins, neither with a reset. The bus pins lie on M4 at the height of
the macro row. Between the two registers the bus runs east along M6: in the
final layout the 1,428 nets that connect to the entry and exit registers
have 19.9 mm of their 43.2 mm of wire on M6, and their 283 M6 runs longer
than 20 um lie between y = 10.6 and 55.9 um (median 33.7 um), over the
macro row (about 16 to 50 um). The
budget is 640 ps outside the block on each side. At SS the block leaves
44.7 ps of setup slack on ``l1_in_*`` and 338.0 ps on ``l1_out_*``.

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
- the static IR drop (2.08% and 1.51%) and the power (93.7 mW);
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
the same amount: all input setup slacks rise and hold slacks fall by about
2.8 ps at SS and 2.4 ps at FF, as the common shift of the groups shows. On
a data pin it moves that port's data by up to 2.4 ps further. The output
arcs' load tables add under 0.5 ps at 5 fF. The tolerance of 8 ps at both
corners was set from the larger shifts of an earlier layout (3.8 ps on the
clock pin and 3.5 ps on a data pin at SS) and still covers these. The
model is optimistic by up to 4.6 ps for setup at the block's inputs and
up to 5.2 ps for hold at its outputs (both at SS), so keep 8 ps of margin
on those paths.

Hold at the inputs at FF. Release 1.0 left the ``ret_*`` inputs no
margin: with the specification's driver and a minimum input delay of 0, its
flat block read +0.44 ps there and its model -0.86 ps, and sign-off read
+0.19 ps on ``ret_data[40]`` to lane 0's ``a0_data_q[40]``. The flow of
release 1.1 repairs the paths from the input ports to 20 ps at global route
(see the plan's Hold section). The views of run route-9, which has that
flow, gave the top these margins at FF, the worst port of each group, in
ps (the views' acceptance, in the same terms as the table below):

.. list-table::
   :header-rows: 1

   * - Group
     - Flat block
     - Liberty model
     - Release 1.0, flat / model
   * - ``ret_``
     - 13.50
     - 12.12
     - 0.44 / -0.86
   * - ``req_``
     - 15.16
     - 13.61
     - 9.86 / 7.12
   * - ``prb_``
     - 13.24
     - 10.23
     - 12.51 / 9.67
   * - ``res_``
     - 33.16
     - 30.33
     - 30.17 / 27.57
   * - ``l1_``
     - 30.56
     - 29.20
     - 30.65 / 29.29
   * - ``ring_``
     - 19.15
     - 17.95
     - 18.59 / 16.96
   * - ``scan_``
     - 10.31
     - 9.08
     - 10.84 / 9.61

This is the margin that your own early arrivals and any lateness of your
clock at the block's pin may take, on top of the budgets above. Until
release 1.1 is made, the committed views are release 1.0's, with the
margins of its column.

The acceptance of the route-8 views passed every check, and each self-test
failed as it should: the SS model less the setup arc of ``l1_in_valid``
(missing arc), the functional SDC less the output delays of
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
     - 108.20
     - 111.05
     - 332.71
     - 335.12
     - +2.86 / +2.42
   * - ``req_``
     - input
     - hold
     - 341
     - 33.55
     - 30.96
     - 9.86
     - 7.12
     - -2.59 / -2.74
   * - ``req_``
     - output
     - setup
     - 1
     - 342.98
     - 341.59
     - 470.49
     - 468.38
     - -1.39 / -2.11
   * - ``req_``
     - output
     - hold
     - 1
     - 137.06
     - 141.24
     - 69.33
     - 72.31
     - +4.18 / +2.98
   * - ``res_``
     - input
     - setup
     - 1
     - 195.57
     - 198.41
     - 382.77
     - 385.20
     - +2.84 / +2.43
   * - ``res_``
     - input
     - hold
     - 1
     - 73.01
     - 72.01
     - 30.17
     - 27.57
     - -1.00 / -2.60
   * - ``res_``
     - output
     - setup
     - 269
     - 392.89
     - 393.73
     - 504.05
     - 502.54
     - -2.01 / -2.59
   * - ``res_``
     - output
     - hold
     - 269
     - 84.34
     - 87.52
     - 37.31
     - 39.76
     - +4.80 / +3.51
   * - ``prb_``
     - input
     - setup
     - 1
     - 303.90
     - 308.53
     - 478.52
     - 482.21
     - +4.63 / +3.69
   * - ``prb_``
     - input
     - hold
     - 1
     - 30.48
     - 28.26
     - 12.51
     - 9.67
     - -2.22 / -2.84
   * - ``prb_``
     - output
     - setup
     - 356
     - 290.57
     - 290.57
     - 481.83
     - 480.81
     - -2.04 / -2.60
   * - ``prb_``
     - output
     - hold
     - 356
     - 118.48
     - 121.55
     - 54.88
     - 57.18
     - +4.83 / +3.56
   * - ``ret_``
     - input
     - setup
     - 336
     - 336.63
     - 339.47
     - 496.71
     - 499.12
     - +2.85 / +3.66
   * - ``ret_``
     - input
     - hold
     - 336
     - 37.92
     - 38.47
     - 0.44
     - -0.86
     - -2.30 / -2.66
   * - ``l1_``
     - input
     - setup
     - 273
     - 44.68
     - 45.91
     - 277.59
     - 277.50
     - +2.84 / +2.41
   * - ``l1_``
     - input
     - hold
     - 273
     - 89.67
     - 89.43
     - 30.65
     - 29.29
     - +2.05 / -2.94
   * - ``l1_``
     - output
     - setup
     - 273
     - 337.95
     - 337.62
     - 424.21
     - 422.88
     - -2.30 / -2.85
   * - ``l1_``
     - output
     - hold
     - 273
     - 83.48
     - 86.67
     - 36.85
     - 39.33
     - +4.99 / +3.74
   * - ``ring_``
     - input
     - setup
     - 29
     - 5794.72
     - 5796.98
     - 5876.67
     - 5878.97
     - +2.27 / +2.32
   * - ``ring_``
     - input
     - hold
     - 29
     - 52.64
     - 52.00
     - 18.59
     - 16.96
     - -0.65 / -1.72
   * - ``ring_``
     - output
     - setup
     - 28
     - 5675.51
     - 5674.90
     - 5824.12
     - 5822.53
     - -0.61 / -1.69
   * - ``ring_``
     - output
     - hold
     - 28
     - 145.75
     - 148.41
     - 72.79
     - 75.14
     - +2.69 / +2.38
   * - ``scan_``
     - input
     - setup
     - 17
     - 382.45
     - 385.29
     - 531.87
     - 534.29
     - +2.85 / +2.43
   * - ``scan_``
     - input
     - hold
     - 17
     - 35.35
     - 35.40
     - 10.84
     - 9.61
     - +0.86 / -1.66
   * - ``scan_``
     - output
     - setup
     - 17
     - 478.34
     - 476.07
     - 567.71
     - 564.87
     - -2.35 / -2.84
   * - ``scan_``
     - output
     - hold
     - 17
     - 84.72
     - 87.92
     - 37.82
     - 40.21
     - +5.20 / +3.81
