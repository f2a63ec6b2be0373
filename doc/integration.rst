Integration
===========

``aniso`` is a flat hard block: one placed and routed level on ASAP7 with
nine ``fakeregfile_128x64`` register files inside it, closed for 850 MHz at
SS (0.63 V, 100 C) with hold checked at FF. Each of the GPU's 48 shader cores
holds one instance. This guide tells you, as the owner of the GPU top level,
how to place, supply, clock, reset and time the block from its hand-off
views. What is seen at the ports is specified in the interface document.

This guide is for release 1.2, commit 1824430, the first metal revision
of a base with spare cells (see Metal revisions). Its figures come from run
release-1.2 (``runs/release-1.2.rst``), the clean-clone build of the
release's flow files from an empty build: its sign-off output, its
released database ``8_metal_final.odb``, and the views and acceptance
results that ``make signoff`` wrote from that database, where this guide
names them: the views, the power and IR figures, the clock arrivals and
reference pins, the ring and pass-through slacks, the hold margins at the
inputs and the acceptance table. Figures that the guide gives without a
run name (the pins, the grid, the resets, the ring and scan details) are
those of run route-8 (``runs/route-8.rst``), which release 1.0 (commit
e2ff31a, run release-1.0) repeated exactly; releases 1.1 (commit 1789876)
and 1.2 changed none of them, since their outline, pins, grid, RTL and
constraints are release 1.0's.

Views
-----

``make views`` writes the views into ``build/flow/views/`` from
``build/flow/8_metal_final.odb``, each corner and each mode in an OpenROAD
session of its own; the LEF's abstract comes from the base,
``build/flow/7_eco_final.odb``, and the netlist step fails if the
revision's own abstract differs from it. ``make metal`` writes the GDS and
the DEF beside the database. ``make accept-views`` uses the views as you would, in fresh
sessions that never open the database, and prints PASS or FAIL for each
check.

The LEF and the two Liberty files are also committed, in ``views/``. The
Liberty files there now come from run shift-1, metal revision 2 of the
850 MHz grade's base (``runs/shift-1.rst``); release 1.2's own are those
of commit 1824430, and this guide's figures are release 1.2's unless they
name run shift-1. The LEF is release 1.0's and 1.1's, byte for byte; the
Liberty files are new, since the wires inside changed. Each says in its header that ``make views``
generated it. Sign-off's ``rebuilt`` check compares them with the files
that each build writes, and fails when the LEF differs or a Liberty figure
differs by more than 1% or 0.5 ps; ``runs/release-1.2.rst`` gives the
builds that were compared. The GDS, DEF, netlist, SPEF and SDC files are
not committed: build them with ``make views``, which builds the layout first.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 50

   * - File
     - Make target
     - Corner
     - How it was checked (release-1.2)
   * - ``8_metal_final.gds``, ``8_metal_final.def``
     - ``make metal``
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
       ``check_setup`` clean: PASS (see Scan)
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

The sign-off run of release-1.2 measured the block's static IR drop with
the M9 pin straps as ideal sources, on the isotropic workload with the
pass-through busy, at TT (0.70 V): 2.01% (14.1 mV) on VDD and 1.51%
(10.6 mV) on VSS (release 1.1: 2.02% and 1.51%). The limit is 3% per rail
for the block and the top together, since the drops add, so your grid may
drop at most 0.99% (6.9 mV) on VDD and 1.49% (10.4 mV) on VSS from the
bumps to the block's M9 pins. The IR figures use the
specification's 1.8 mW for each register file and are estimates.

The block draws 93.5 mW at TT on the isotropic workload (sign-off power
check of release-1.2; release 1.1: 93.4 mW). The 1,197 spare cells draw
1.7 uW of it, all leakage. The register files' share rests on their typical view, so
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
     - 275.0 ps
     - 168.1 ps
   * - ``ring_clk``, mean register arrival behind the pin
     - 105.9 ps
     - 69.8 ps
   * - ``clk``, earliest and latest register arrival behind the pin
       (``min_clock_tree_path``, ``max_clock_tree_path``, rising edge)
     - 231.6 to 380.5 ps
     - 136.5 to 232.0 ps
   * - ``clk``, mean arrival with the specification's driver (BUFx2) on the
       pin, as sign-off measures it
     - 325.0 ps
     - 181.4 ps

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
(``-reference_pin``), ``u_accum.u_collect.u_tag_hold.g_entry[0].data_q[9]``
for ``clk`` and ``u_ring.u_node.held_enable[0]`` for ``ring_clk`` in the
functional mode of release 1.2.

The two clocks are asynchronous inside the block, and every crossing passes
a two-flop synchronizer or a toggle-qualified held value. The SDC bounds the
crossings by one core period with ``set_max_delay -ignore_clock_latency`` and
removes their hold checks. No crossing reaches a port, so you need no
exception between the two clocks at the top.

Resets
------

Each reset pin is synchronized by two flip-flops in its own domain. Both
clocks must run while either reset is asserted. Both clocks must run
continuously in the functional mode, and four ``clk`` cycles must be shorter
than one ``ring_clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - A reset of this domain alone
   * - ``rst_n``
     - 32 ``clk`` cycles
     - Discards the quads still in the block when it takes effect, with no
       result; a result or probe offered up to that edge is transferred as
       usual. The ring registers keep their values. When it ends, the core
       reloads the configuration from the ring side and holds ``req_ready``
       low until it has (at most 4 ``ring_clk`` and 8 ``clk`` cycles,
       counted from the end of the later reset when both overlap). The error
       flags read 0.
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
reaches the controller 48 x 3 = 144 cycles (1.44 us) after the request
leaves it. The register map is in the interface document.

The ring ports have 40% of the 10 ns period outside the block. Inside, the
block uses little of the rest: at SS the worst setup slack is 5.72 ns on
``ring_in_*`` and 5.65 ns on ``ring_out_*`` (flat timing of the
acceptance, run release-1.2), so a block-to-block hop on the ring has
several nanoseconds for the wire and your ``ring_clk`` skew. Hold at the
ring inputs has 18.9 ps at FF, which your ``ring_clk`` skew between neighbouring blocks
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
simulation of release-1.2 shifted a pattern through all 17 chains of the
metal revision with no wrong bit, in the chain order that the tree stage
wrote (``reports/scan_chains_tree.txt``), with the spare buffers that the
metal change put in front of each chain's first flop. Since release 1.1
the chains are ordered on the clock tree's leaves, so the flops' order
within a chain differs from release 1.0's, while the chains, their ports,
clocks and lengths stay.

The shift-mode SDC times ``scan_en`` as an input, with 4000 ps outside the
block (40% of the 10 ns period) from the mean register arrival, against
``clk`` and against ``ring_clk``. Its paths to the SE pin of each scan flop
and each clock gate therefore have setup and hold checks at both clocks:
after the last shift edge, drop ``scan_en`` so that it arrives within that
budget, and hold it through the hold window of that edge, as for any other
shift-mode input. No constant is set in the mode, so the timer passes the
clocks through the clock gates and times every register; the acceptance
finds no untimed endpoint in either mode. The Liberty files model the
functional mode only.

In metal revision 2 (run shift-1) the worst of the enable's paths read
+3336.00 ps of setup at SS and +60.88 ps of hold at SS, +27.44 ps at FF,
on a ring-node flop beside the pin; the clock gates' SE pins have at least
+150.68 ps of hold at FF. The revision puts a chain of three spare buffers
between the ``scan_en`` pin and its loads, so the pin drives one buffer.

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
macro row (about 16 to 50 um); these wire figures are route-8's. The
budget is 640 ps outside the block on each side. At SS the block leaves
78.2 ps of setup slack on ``l1_in_*`` and 324.0 ps on ``l1_out_*`` (flat
timing of the acceptance, run release-1.2).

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

Metal revisions
---------------

The base layers hold 63 clusters of spare cells (the plan's Spare cells
section), so that a late fix can be made in metal only. A metal revision
starts from the base's final database, connects spare cells in place of
their tie cells and reroutes only the nets that change. No cell is added,
removed, moved or resized, and the fill stays, so the masks below the
first metal cut, the cells' own shapes and the pins are those of the base.
Sign-off's ``frozen`` check compares each revision with the base and must
pass.

Release 1.2 is the first metal revision (``eco/metal_1.txt``: a spare
buffer in front of the first flop of each scan input, and one between
``prb_credit`` and its port buffer; 18 spares used, 48 nets changed).
Against its base, sign-off's ``frozen`` check found no cell added,
removed, resized or moved, the ports, logic, base layers, placement, clock
tree, pins, pin order and outline unchanged, and 363 nets rerouted (run
release-1.2). Metal revision 2 (``eco/metal_2.txt``, run shift-1) is the
same base with revision 1's changes and a chain of three spares between
``scan_en`` and its loads, for the enable's hold in the shift mode: 21
spares used, 53 nets changed. Its LEF is release 1.2's byte for byte; its
netlist, SPEF, Liberty views and SDC views are new. A revision is
delivered as follows:

.. list-table::
   :header-rows: 1

   * - View
     - In a metal revision
   * - GDS, DEF
     - New. Only signal wires and vias on M1 to M7 differ from the base.
   * - LEF
     - Unchanged, byte for byte. ``make views`` writes it from the base,
       and fails if the revision's own abstract differs from it.
   * - Verilog netlist
     - New. The used spares appear in the nets that they join.
   * - SPEF
     - New, from the revision's extraction.
   * - Liberty (SS and FF)
     - New. The arcs through the changed paths move, and the others can
       move by small amounts as the rerouted nets' neighbours change.
   * - SDC (both modes)
     - Regenerated. The budgets and reference pins are those of the base
       unless the change touches a port register.

At the top you replace the GDS, DEF, netlist, SPEF and Liberty files and
time the top again. The floorplan, the placement of the block, its pins and
its supply connections stay as they are. The spare flops' clock pins are
tied low, so ``check_setup`` on the netlist lists them (252 pins named
``spare_c*/CLK``) as unclocked registers; they take no clock and need no
constraint.

Speed grades
------------

The block comes in two speed grades for the same top floorplan: the
850 MHz grade (level ``aniso``, this guide's release) and the 950 MHz grade
(level ``aniso_950``, core clock 1.052 ns at SS). Both have the same RTL,
outline, pins, pin order, supply straps and abstract LEF, so you place and
supply either one the same way, and the LEF in ``views/aniso.lef`` serves
both. What differs is the inside: each grade has its own GDS, DEF,
netlist, SPEF, SDC and Liberty views.

.. list-table::
   :header-rows: 1

   * - View
     - 850 MHz grade
     - 950 MHz grade
   * - Liberty at SS and FF
     - ``views/aniso_ss.lib``, ``views/aniso_ff.lib``
     - ``views/aniso_950_ss.lib``, ``views/aniso_950_ff.lib``
   * - LEF
     - ``views/aniso.lef``
     - ``views/aniso.lef`` (the same file)
   * - Build
     - ``make views`` into ``build/flow/views/``
     - ``make GRADE=950 views`` into ``build/aniso_950/flow/views/``
   * - Layout
     - the metal revision ``8_metal_final``
     - the base ``7_eco_final``

The interface budgets are the same in picoseconds at both grades (530 ps
on the north edge, 470 ps on the south edge, 640 ps for the
pass-through), so the wires that you route to the block need no change.
At 1.052 ns they leave the block 487, 547 and 377 ps. The core's scan ports
take 40% of the core period in the functional mode (420.8 ps at the
950 MHz grade), and the ring and scan shift stay at 100 MHz. Budget
2.02 mW for each register file at 950 MHz in your IR analysis.

Estimates
---------

``fakeregfile_128x64`` has a typical Liberty view only, which is used at SS
and FF, and no layout. These figures rest on it and are estimates:

- every timing figure of a path through a register file, and the clock tree
  figures of ``clk`` (its clock pins load the tree); no port arc of the
  Liberty files runs through a register file or from a register clocked on
  a net that a register file's clock pin loads (written in each file's
  header);
- the static IR drop (2.01% and 1.51%) and the power (93.5 mW);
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
the same amount, so that input setup slacks rise and input hold slacks
fall together; on a data pin it moves that port's data as well. In release
1.2's acceptance the input groups' setup slacks rise by 1.7 to 4.0 ps at
SS and 0.8 to 3.0 ps at FF, and their hold slacks at FF fall by 0.5 to
2.0 ps (release 1.1: about 2.8 ps at SS and 2.4 ps at FF in common, up to
2.4 ps more on a data pin). The output
arcs' load tables add under 0.5 ps at 5 fF. The tolerance of 8 ps at both
corners was set from the larger shifts of an earlier layout (3.8 ps on the
clock pin and 3.5 ps on a data pin at SS) and still covers these. In
release 1.2's acceptance the model is optimistic by up to 3.95 ps for
setup at the block's inputs (``prb_credit``) and up to 4.49 ps for hold at
its outputs (``scan_out``), both at SS (release 1.1: 4.6 and 5.2 ps), so
keep 8 ps of margin on those paths.

Hold at the inputs at FF. Release 1.0 left the ``ret_*`` inputs no
margin: with the specification's driver and a minimum input delay of 0, its
flat block read +0.44 ps there and its model -0.86 ps, and sign-off read
+0.19 ps on ``ret_data[40]`` to lane 0's ``a0_data_q[40]``. The flow of
release 1.1 repairs the paths from the input ports to 20 ps at global route
(see the plan's Hold section), which left the ``scan_`` inputs the least,
+5.95 ps flat and +4.64 ps on the model; release 1.2's metal change put a
spare buffer in front of each scan input's first flop and one at
``prb_credit``. Release 1.2's views give the top these margins at FF, the
worst port of each group, in ps (the views' acceptance in run release-1.2,
in the same terms as the table below):

.. list-table::
   :header-rows: 1

   * - Group
     - Flat block
     - Liberty model
     - Release 1.1, flat / model
   * - ``ret_``
     - 16.01
     - 15.42
     - 15.82 / 14.38
   * - ``req_``
     - 15.57
     - 14.79
     - 17.28 / 15.66
   * - ``prb_``
     - 25.73
     - 23.72
     - 14.30 / 11.20
   * - ``res_``
     - 33.04
     - 31.26
     - 34.91 / 32.12
   * - ``l1_``
     - 30.52
     - 29.88
     - 25.43 / 23.97
   * - ``ring_``
     - 18.87
     - 17.94
     - 19.34 / 18.10
   * - ``scan_``
     - 25.17
     - 24.64
     - 5.95 / 4.64

This is the margin that your own early arrivals and any lateness of your
clock at the block's pin may take, on top of the budgets above. The
``req_`` inputs have the least. The sign-off tool's closing notes
(``signoff help closing``, section "asap7, at 20,000 cells and more")
report hold inside a flat top 4 to 6 ps worse than in the block alone;
every group keeps more than that.

The acceptance of release 1.2's views (run release-1.2) passed every
check, and each self-test failed as it should: the SS model less the setup
arc of ``l1_in_valid`` (missing arc), the functional SDC less the output
delays of ``req_ready``, a netlist with one spare flop's clock moved from
its tie onto ``scan_en``, and the LEF less its M7 obstruction. The worst
slack of each port group, in ps, with the largest difference of a single
port (model less flat), as ``accept/top_ss.log`` and ``accept/top_ff.log``
of that run list them:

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
     - 44.26
     - 46.68
     - 305.04
     - 306.85
     - +2.44 / +1.82
   * - ``req_``
     - input
     - hold
     - 341
     - 49.97
     - 50.38
     - 15.57
     - 14.79
     - +1.28 / -1.96
   * - ``req_``
     - output
     - setup
     - 1
     - 335.26
     - 334.09
     - 463.94
     - 462.21
     - -1.17 / -1.73
   * - ``req_``
     - output
     - hold
     - 1
     - 142.13
     - 146.04
     - 73.34
     - 76.00
     - +3.91 / +2.66
   * - ``res_``
     - input
     - setup
     - 1
     - 183.94
     - 186.34
     - 377.89
     - 379.69
     - +2.40 / +1.80
   * - ``res_``
     - input
     - hold
     - 1
     - 86.32
     - 85.85
     - 33.04
     - 31.26
     - -0.47 / -1.78
   * - ``res_``
     - output
     - setup
     - 269
     - 393.93
     - 394.81
     - 501.29
     - 501.53
     - +1.38 / -1.82
   * - ``res_``
     - output
     - hold
     - 269
     - 81.67
     - 84.42
     - 37.73
     - 39.55
     - +4.14 / +2.82
   * - ``prb_``
     - input
     - setup
     - 1
     - 274.72
     - 278.67
     - 462.51
     - 465.48
     - +3.95 / +2.97
   * - ``prb_``
     - input
     - hold
     - 1
     - 59.43
     - 57.88
     - 25.73
     - 23.72
     - -1.55 / -2.01
   * - ``prb_``
     - output
     - setup
     - 356
     - 310.96
     - 311.78
     - 488.67
     - 488.36
     - +1.36 / -1.71
   * - ``prb_``
     - output
     - hold
     - 356
     - 114.20
     - 116.71
     - 52.94
     - 54.53
     - +4.04 / +2.75
   * - ``ret_``
     - input
     - setup
     - 336
     - 260.12
     - 262.53
     - 455.95
     - 457.76
     - +2.42 / +2.96
   * - ``ret_``
     - input
     - hold
     - 336
     - 54.59
     - 55.59
     - 16.01
     - 15.42
     - -1.66 / -2.07
   * - ``l1_``
     - input
     - setup
     - 273
     - 78.15
     - 79.93
     - 298.81
     - 299.61
     - +2.40 / +1.80
   * - ``l1_``
     - input
     - hold
     - 273
     - 93.81
     - 94.03
     - 30.52
     - 29.88
     - +1.68 / -2.16
   * - ``l1_``
     - output
     - setup
     - 273
     - 323.95
     - 322.41
     - 411.43
     - 409.41
     - -1.54 / -2.02
   * - ``l1_``
     - output
     - hold
     - 273
     - 70.61
     - 73.32
     - 34.64
     - 36.42
     - +4.32 / +3.06
   * - ``ring_``
     - input
     - setup
     - 29
     - 5721.25
     - 5722.96
     - 5842.44
     - 5844.09
     - +1.73 / +1.67
   * - ``ring_``
     - input
     - hold
     - 29
     - 52.88
     - 52.88
     - 18.87
     - 17.94
     - +0.44 / -1.04
   * - ``ring_``
     - output
     - setup
     - 28
     - 5648.90
     - 5648.95
     - 5807.77
     - 5806.92
     - +0.23 / -0.97
   * - ``ring_``
     - output
     - hold
     - 28
     - 147.51
     - 149.61
     - 73.40
     - 75.08
     - +2.15 / +1.72
   * - ``scan_``
     - input
     - setup
     - 17
     - 353.80
     - 356.21
     - 508.03
     - 509.84
     - +2.42 / +1.82
   * - ``scan_``
     - input
     - hold
     - 17
     - 80.48
     - 81.02
     - 25.17
     - 24.64
     - +0.73 / -0.90
   * - ``scan_``
     - output
     - setup
     - 17
     - 465.03
     - 463.54
     - 558.62
     - 557.99
     - -1.66 / -2.03
   * - ``scan_``
     - output
     - hold
     - 17
     - 92.98
     - 95.78
     - 45.32
     - 47.20
     - +4.49 / +3.09
