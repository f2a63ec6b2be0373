Implementation plan
===================

The ``aniso`` block is the anisotropic footprint builder and probe accumulator
of a GPU texture unit. One instance sits in each shader core. It is closed
flat, as one level, on ASAP7 at 850 MHz at the slow corner (SS, 0.63 V,
100 C), with hold also met at the fast corner (FF). It contains about 94,000
placed cells (see Size) and nine ``fakeregfile_128x64`` register-file macros.

This document is the specification of the implementation: units, pipeline,
timing budgets, clocking, floorplan, power and scan. What is seen at the ports
and registers is specified in the interface document.

Data flow
---------

A quad enters on the north edge, passes the front end and waits in the quad
queue. The splitter takes one quad at a time, gives it a slot, and sends its
probes south to the texel address unit, one probe per lane per cycle. Returns
come back from the south into four accumulate lanes. Each lane owns a bank of
two macros that holds the partial sums of its slots. When every active lane of
a slot has taken N returns, the collector reads the banks and the tag macro,
rounds the sums to FP16, and sends the result north.

.. list-table::
   :header-rows: 1

   * - Unit
     - RTL
     - Job
     - Register stages
   * - Request input and front end
     - ``aniso_front``
     - ``req_*`` register, squared lengths, log2, major axis, N, LOD
     - 1 plus 4 (square, align, log, count)
   * - Quad queue
     - ``aniso_front``
     - FIFO whose free entries are the request credits
     - 7 entries
   * - Splitter
     - ``aniso_split``
     - Slot request, offsets, FP32 adds, probe register, probe credits
     - issue plus 3, then the probe register
   * - Slot allocator and flags
     - ``aniso_accum``
     - Free vector, active, started and done flags, tag macro write
     - 1
   * - Accumulate lanes (4)
     - ``aniso_accum``
     - A0 return register, A1 weight and products, A2 loop
     - 3
   * - Collector
     - ``aniso_accum``
     - Completion, bank and tag reads, 16 rounders, skid buffer
     - pick, read, hold, two rounder stages, skid buffer
   * - Pass-through
     - ``aniso_passthru``
     - Entry and exit registers of the L1 bus
     - 2
   * - Ring node
     - ``aniso_ring``
     - Ring registers and the crossings to the core
     - 3 ring cycles

Timing budgets
--------------

The core clock period is 1176 ps, with 35 ps of setup uncertainty and 10 ps
of hold uncertainty. Every path is timed with 5% early and late derates on
cells and nets, and with 10% on the macros, whose Liberty view is typical
only. No exception is set on any path inside the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Left inside the block
   * - Request inputs, result outputs (north)
     - 530 ps outside
     - 1176 - 530 - 35 = 611 ps for the pin wire, buffers and the flop
   * - Probe outputs, return inputs (south)
     - 470 ps outside
     - 1176 - 470 - 35 = 671 ps
   * - L1 pass-through (west in, east out)
     - 640 ps outside
     - 1176 - 640 - 35 = 501 ps, so the entry and exit registers are held
       within about 10 um of their pins
   * - Ring ports, ``scan_in[16]`` and ``scan_out[16]`` (chain 16, on ``ring_clk``)
     - 40% of 10 ns outside
     - 5965 ps
   * - ``scan_en``, ``scan_in[0..15]`` and ``scan_out[0..15]`` (functional mode)
     - 470.4 ps outside (40% of the core period)
     - 1176 - 470.4 - 35 = 670.6 ps
   * - Accumulate loop (A2)
     - one cycle
     - 1176 - 35 - 240 (macro clock to output, 218 ps plus 10%) - 55
       (macro write setup, 50 ps plus 10%) = 846 ps for the bypass select,
       the 28-bit add and the wires, before derates

Port budgets count from the mean clock arrival at the registers, so the
constraints are read again once the clock tree is built.

The ring clock and the core clock are asynchronous. Every signal between them
passes a two-flop synchronizer or is data held stable and qualified by a
synchronized toggle. Those paths carry ``set_max_delay -ignore_clock_latency``
of one core clock period and ``set_false_path -hold``, with their reasons in
the constraints.

Speed grades
------------

The block has two speed grades, built from the same RTL, macros,
testbench, outline and pins, each signed off on its own. Both drop into the
same top floorplan, so the 950 MHz grade's abstract LEF equals the 850 MHz
grade's byte for byte.

.. list-table::
   :header-rows: 1

   * - Grade
     - Level and configuration
     - Core clock at SS
     - Power at TT, isotropic
     - Released layout
   * - 850 MHz
     - ``aniso``, ``signoff/aniso.toml``
     - 1176 ps
     - at most 93.7 mW
     - the metal revision of the base (``8_metal_final``)
   * - 950 MHz
     - ``aniso_950``, ``signoff/aniso_950.toml``
     - 1052 ps
     - at most 106.0 mW
     - the base (``7_eco_final``)

The 950 MHz grade keeps the uncertainties, the derates, the ring and scan
clocks at 100 MHz and the interface budgets in picoseconds, since the wires
beyond the block are no faster. Inside the block that leaves 1052 - 530 - 35
= 487 ps on the north edge, 1052 - 470 - 35 = 547 ps on the south edge and
1052 - 640 - 35 = 377 ps for the pass-through's pin wires and flops. The
core's scan ports take 40% of the core period (420.8 ps), and the crossing
bounds are one core period. The register files are budgeted at 2.02 mW each
for IR, the 850 MHz figure scaled with the clock. The power goal is the
850 MHz grade's scaled with the clock, plus 1.3 mW for the faster cells'
leakage and sizing. The static IR drop of each rail stays within the
850 MHz grade's (2.01% on VDD, 1.51% on VSS), so that the top keeps its
share.

The variable ``GRADE`` (850, the default, or 950) selects the grade for
every make target: ``make signoff`` builds and signs off the 850 MHz grade,
and ``make GRADE=950 signoff`` the 950 MHz grade, each from an empty build
folder. The grades share these:

- the RTL, the testbench and the register-file model;
- the synthesis settings and therefore the netlist, which is LVT only;
- every stage script in ``flow/``, the floorplan, the pins, the power grid,
  the spare cells and the scan chains;
- the shift-mode constraints (``constraints/aniso.shift.sdc``) and the
  sign-off settings in ``signoff/aniso_common.toml``.

Each grade has its own:

- functional constraints, ``constraints/aniso.func.sdc`` and
  ``constraints/aniso_950.func.sdc``;
- flow settings, behind ``GRADE`` in ``flow/flow.mk``;
- build folder, ``build/flow`` and ``build/aniso_950/flow``;
- Liberty views, ``views/aniso_ss.lib`` and ``views/aniso_950_ss.lib`` (and
  ``_ff``), with the one LEF ``views/aniso.lef``;
- rows in ``runs/signoff.csv``, under the level's name;
- design description for sign-off: ``design.json`` for the 850 MHz grade,
  and for the 950 MHz grade the same description with its core clock,
  written by make to ``build/aniso_950/design.json``, so that the bench's
  power run is clocked at the grade's period.

The 850 MHz grade's base is frozen, as for a taped-out base. Its stages
through ``6_final`` keep the inputs and therefore the stage keys of
release 1.2, so its build makes the same base. A flow change that would
change a base goes to the 950 MHz grade only, as a step of its own behind
``GRADE``. The 850 MHz grade takes fixes only in the stages that run on its
frozen base: the metal stage and the ECO round test. The ECO round's
router set-up (``flow/eco.tcl``) is one such fix, and the ECO stage of the
base shares that script, so its key changed; the stage needs no round on
this base, and in run metal-3 it wrote ``7_eco_final.odb`` and
``7_eco_final.def`` byte for byte as release 1.2 did, and a GDS whose
digest with the dates set aside (``scripts/gds_digest.py``) is release
1.2's.

Threshold voltages
~~~~~~~~~~~~~~~~~~

In both grades the flops, the clock gates, the clock tree, the hold delay
cells and the spare cells are LVT. Synthesis maps to LVT only. Timing
repair may use SLVT combinational cells and buffers wherever a path misses,
so SLVT goes only into the critical cones. A clock buffer becomes SLVT only
where the ECO round strengthens the driver of a slow clock net beyond the
largest LVT buffer. ``scripts/slvt_share.tcl`` reports the share on the
placed and on the final database; it must stay under the 25% of the
product's Vt mix. In trial place-950 (the 950 MHz grade's first placement)
SLVT is 3.98% of 90,214 cells with LVT synthesis. A synthesis that may use
SLVT (trial place-950-slvt) placed with 18.9% SLVT, whose leakage (an SLVT
cell leaks about ten times its LVT twin at TT) would take about 2.3 mW more
than the LVT netlist, beyond the power goal's 1.3 mW allowance.

Steps of the 950 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 950 MHz grade runs the shared stage scripts with its own constraints
and adds two steps of its own, each on the database of the stage before it
and keyed with that stage.

After placement, ``flow/register_pull.tcl`` moves each register that
misses setup (or comes within 10 ps) through a wire of 20 um or more into
its D pin toward the gate that drives it. The placer weighs wire length
only, so it puts such a register by its output side: the splitter's probe
output registers ``prb_v`` sat 100 um from the last gate of their
comparison cone, which drove 18 fF through 190 ps of slew, while the paths
that they launch to the ``prb_`` ports kept 350 ps. A register moves two
thirds of the way when the paths that it launches keep 80 ps at
placement, a third when they keep 40 ps, and otherwise stays. Placement's
setup repair then runs again. In trial pull-950 on place-950's database
this moved 90 registers and took setup from -38.1 ps to +1.6 ps on the
placement estimate, where the repair alone had ended at -38.1 ps.

After the tree stage, ``flow/clock_repeat.tcl`` holds the clock nets to
their slew limit. Every clock net, trunk included, must stay at or below
85 ps at SS on the final extraction (``scripts/clock_slew.tcl``, which
lists each net over it and fails). Release 1.2 read five nets over that
limit: the two clock ports' own nets, whose pin wires run 67 to 74 um to
the tree's root buffers, and three trunk or leaf nets that the tree stage
gave one far load, a buffer for the pass-through's west-edge registers
133 um from the net's driver (the port balancing and the far-sink split
hang those buffers where the arrival fits). The step puts an LVT BUFx6f at
each clock pin, which takes the port's loads, and then gives every load of
a slow clock net that lies more than 50 um (Manhattan) from the driver a
BUFx12 halfway along, far loads within 25 um of each other sharing one.
A repeater's delay takes the place of the wire delay that it saves, so
the arrivals move little. Nets are judged at 65 ps on the placement
estimate, which leaves room for the routed wires, and the reach shrinks
by a quarter for a second or third round.

Clocks and resets
-----------------

``clk`` enters at the middle of the north edge and ``ring_clk`` on the west
edge. The macros' clock pins are on the register tree of ``clk``, so that the
loop's read and write edges arrive with the A1 and A2 registers. Data register
stages whose contents a valid qualifies are gated by ``aniso_clock_gate``,
one gate per stage, enabled by the stage's input valid. Valid bits, counters,
credit counts, per-slot flags and every flop with a reset stay on the free
clock, so that a drain, a credit return, a completion or a reset is never lost
while a group is idle. In scan shift, ``scan_en`` holds every gate open.

The tree is built of LVT BUFx4, BUFx8 and BUFx12 cells, with its wires
estimated on M5. The 51 clock gates get subtrees of their own, balanced
against the register tree. The macros' clock pins are taken off the clock net
before the tree is built and then hung on the register-tree buffer whose
arrival is nearest the median register arrival, so that the loop's read and
write edges line up with the A1 and A2 registers. Each macro gets an LVT
BUFx12 beside its pins, which drives its two clock pins: with the leaf
driver's size (BUFx8) the 18 macro clock pins were the block's slowest, 69
to 72 ps at SS on the global-route estimate. One more BUFx12, at the
centroid of the nine, drives them, and only its input hangs on the register
tree: on the net, from the nearest leaf upward, whose arrival brings the
macros' mean arrival nearest the median flop arrival. A buffer of each macro
hung on the tree by itself brought a long wire from the macro row onto a
trunk net, which slowed every flop below it and the macros hung there
before; in run route-6 the macros ended 30 to 68 ps after the median once
the port registers were balanced. With the one driver they read 3.6 to
10.5 ps before it after hanging (run cts-4). The targets are an
insertion delay of about 370 ps at SS with 40 ps of skew between the 5th and
95th percentile of the registers, the figures of the first tree (run cts-1),
and macro clock pins within 30 ps of the register median.

Sign-off holds every register and macro clock pin to 60 ps of slew at TT.
On a leaf whose slew comes from its wire, TT keeps about 95% of the SS
slew (lane 0's A2 leaf read 71.9 ps at SS on route-4's extraction and
67.6 ps at TT in its sign-off), so a leaf must stay under about 57 ps at
SS once routed. The tree settings follow from the floorplan. A lane column
is 34.0 um wide and its A2 channel 17.3 um, so register clusters are held
to a diameter of 30 um and 16 sinks, which keeps a leaf inside one column,
and the builder keeps the clock nets to 45 ps at SS, which leaves 12 ps for
the routed wires. The builder divides a gated clock of a hundred or so
sinks geometrically instead of clustering it, so a few flops placed far from
the rest end on a leaf with them: lane 0's seven ``a2_slot_q`` flops sit
near the slot flags, about 100 um from the lane's channel. After the build,
a leaf whose sinks part along its longer side by a gap of more than 17 um
(half a column) keeps the group nearest its driver, and each other group
gets a BUFx4 of its own at its centroid on the leaf net. The long wire then
ends at one buffer input, whose limit is Liberty's 320 ps, and the clock
pins see a short net. The same split runs on nets that also feed buffers,
with the driver and every load other than a register held in place and
clock gates never split: the builder hung the pass-through's
``entry_valid`` flop, on the west edge, straight on a level-4 trunk net
whose loads sit 90 to 130 um east (100 ps at SS on the global-route
estimate, run cts-4). The nets in the upper half of each tree get the
builder's double-spacing rule. The builder writes one such rule for each
tree it builds (54 in run route-7, on 114 trunk nets), each with a layer
rule for every routing layer of the technology, the Pad layer above M9
too, where double spacing is 4 um. With those rules in the block the
detailed router took 111 minutes and 31 GB (route-7), against 49 minutes
and 16 GB before them (route-4). After the build the trunk nets share one
rule and each rule's Pad layer gets the layer's own width and spacing. On
route-7's global-route database at four threads (run ndr-1), that made the
router's first pass use the memory of route-4's (11 GB at 40%, against
20 GB at 30% with the nets' rules cleared and the 54 rules left in the
block).

Port budgets count from the mean register arrival, and sign-off allows a
register on a port path 5% of the period (58.8 ps) from that mean at every
corner. Sign-off measures a register's latency midway between its early
and its late arrival. The late arrival alone, which route-4 compared with
that mean, reads about 17 ps later at SS with the 5% derates, so the flow
measures latency the same way as sign-off. After the tree is built, every
``clk`` flop that a port reaches through logic, or that drives a port, is
found by walking the netlist, the scan ports included: route-4's latest
port register, lane 2's ``u_flags.slot_done[85]`` (70.6 ps late at SS), is
the last flop of chain 5 and drives ``scan_out[5]`` through one buffer, and
no input port reaches it. The walk of route-4 had left the scan ports out,
so the tree never balanced that flop. The block is then routed globally,
and each port register more than 25 ps from the mean at SS on the routed
estimate gets an LVT BUFx4 of its own beside it, hung on the flop's own
clock net or on one of the three nets above it in the same branch, behind
the same clock gate, whichever brings the flop nearest the mean. Each trial
is routed incrementally before it is judged. In route-2 the late flops
were moved onto the leaf net of the nearest on-time flop instead; eight of
them landed on one level-5 net, whose long wires then gave 112 ps of clock
slew at TT (limit 60). A buffer beside each flop keeps the new wire on the
branch that already runs there, and the flop's own clock pin sees a short
net.

Hold is repaired at both corners, with the LVT delay cells (HB1xp67 to
HB4xp67) allowed, to a margin for each class of path, since the classes
lose different amounts to routing. Run hold-1 measured release 1.0's
databases at FF by class: after the tree (placement estimate), after global
route (the global-route estimate) and after extraction. An endpoint's class
is that of its worst hold path; a scan hop is on one leaf when the flop
that drives the SI pin is clocked by the same leaf net. The shift from the
global route to the extraction, over the endpoints within 60 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - 1st percentile
     - 5th percentile
     - Median
   * - Scan hop on one leaf
     - 4,060
     - -10.0 ps
     - -3.3 ps
     - -2.3 ps
     - -0.8 ps
   * - Scan hop between leaves
     - 6,240
     - -15.2 ps
     - -6.6 ps
     - -3.8 ps
     - -0.8 ps
   * - Register to register
     - 4,804
     - -18.9 ps
     - -7.5 ps
     - -4.8 ps
     - -1.4 ps
   * - From ``ret_`` inputs
     - 326
     - -12.7 ps
     - -10.2 ps
     - -6.9 ps
     - -1.6 ps
   * - From ``req_`` inputs
     - 1,677
     - -14.3 ps
     - -4.4 ps
     - -1.4 ps
     - +2.2 ps
   * - From ``l1_``, ``prb_``, ``scan_in`` inputs
     - 95
     - -12.0 ps
     - -10.7 ps
     - -7.7 ps
     - -2.4 ps

From the tree to the global route the 1st percentile was -15.3 ps for the
register class, -8.8 ps for hops between leaves and -4.5 ps for hops on
one leaf. The tree reads the input paths low: their 1st percentile rose by
6.3 ps (``ret_``) and 17.0 ps (``l1_``) at the global route, because the
tree stage balances the port registers on a global route and then repairs
on placement estimates. In release 1.0 the tree stage put 1,452 delay cells
on input paths, 512 of them on ``l1_in_data``, whose paths then ended the
flow 31.7 ps from a miss.

The margins, in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Tree stage
     - Global-route stage
     - Reason
   * - Scan hop on one leaf
     - 8
     - 5
     - 1.7 ps above the 1st percentile of its shift to extraction (-3.3 ps);
       at the tree, 3.5 ps above the 1st percentile of its shift to the
       global route (-4.5 ps)
   * - Register, scan hops between leaves included
     - 15
     - 10
     - above the 1st percentiles of the shifts (-15.3 ps to the global
       route, -7.5 ps to extraction), as in release 1.0, which read 10.5 ps
       at worst on this class after extraction
   * - Input ports
     - none
     - 20
     - the integration's +5 ps at FF, plus the 1.3 ps by which sign-off's
       extraction reads the worst ``ret_`` path below the flow's, plus the
       worst shift of a ``ret_`` path (-12.7 ps), is 19 ps; at the tree the
       input paths are set aside, since the tree reads them low

The repair (``repair_hold_classes``, ``flow/corners.tcl``) first takes every
endpoint to the scan margin. A second pass sets the one-leaf SI pins aside
and takes the rest to the register margin, with the minimum input delays
read earlier by the port margin's excess, so that the input paths reach
theirs. The tree stage sets the paths from the input ports aside for its
whole repair. These set-asides live only inside the repair passes: the
constraints that every stage reports and that sign-off and the views read
have no such exception, so each path is still timed in full.

Repair on global-route parasitics reroutes each changed net as it goes: at
20 ps for every class, route-6 spent 35 minutes in hold repair and 28 more
routing the moved cells again, an hour of its 105-minute stage, so the
global-route stage keeps the register class at 10 ps. The global-route
stage repairs slew with a 35% margin and capacitance with 30%. At 20%,
route-7's extraction read one output buffer's input at 321.1 ps (limit
320) where the global-route estimate after repair had read 224.7 ps; over
the 565 pins that this estimate put above 180 ps, the extraction read 1.13
times the estimate at the 90th percentile, 1.23 at the 99th and 1.43 at
worst, and 208 ps (320 less 35%) times 1.43 is 297 ps. Repair skips a
driver whose other loads lack setup slack, as at a flop's QN that feeds its
own logic and the next flop's scan input, so every endpoint that still misses
hold after the first pass gets an HB4xp67 in front of it (at the global
route, every endpoint under the scan margin), and repair runs again. Hold
repair keeps 20 ps of setup slack on every path that it lengthens (10 ps in
the ECO round), so that its delay cells go on the short branches of a cone
rather than in front of a shared endpoint. In route-2, with no such margin,
three delay cells sat on a write-data path of a bank macro, and routing
took that path to -10 ps. Setup is repaired to +10 ps after the tree,
+15 ps at global route and +10 ps in the ECO round. The global-route stage
then repairs setup once more, to +10 ps and keeping every buffer, after its
hold repair: in route-9 the 1,755 delay cells that the hold repair placed
and routed there took setup from +15.0 ps to -12.0 ps on lane 0's
``a2_product_q``, the extraction read -10.0 ps, and an ECO round was
needed; the extra pass took the same database to +9.8 ps (trial grt-1).

Release 1.0 ended with 8,575 delay cells, all HB4xp67 (8.6% of its placed
cells, 875 um2, 1.12 mW of its 93.7 mW): 5,842 drove only scan inputs,
1,256 sat on register paths and 1,477 on input paths. Its tree stage
repaired every path to 15 ps and its global-route stage to 10 ps; with
the chains stitched before the tree, 61% of its scan hops joined flops on
different leaves. Release 1.1 ended with 3,465 (354 um2, 0.724 mW): 611 on
scan inputs, 1,113 on register paths and 1,741 on input paths, which carry
0.513 mW since they toggle with the port data. The target of halving the
delay cells' power (0.561 mW) was missed after three attempts
(``runs/power-1.rst``): this flow; clocking the input-capture registers'
gates earlier at the tree (trial gates-1), which made the input paths'
need larger at FF on the global-route estimate; and trimming the delay
cells that repair made longer than their paths need (trial trim-1), which
removed 379 register-class cells and shrank 2,014 but kept the input paths'
cells, since it works on placement estimates. Neither trial is in the
flow. What limits it is that the registers capturing ``l1_in_data`` and
lane 0's ``ret_data`` are clocked 13 to 17 ps after the mean arrival at FF,
from which the input budgets count.

Each reset pin passes a two-flop synchronizer in its own domain, and every
flop has a synchronous reset or none. The minimum lengths (32 ``clk`` cycles
for ``rst_n``, 4 ``ring_clk`` cycles for ``ring_rst_n``) cover the
synchronizer, the deepest pipeline that must be cleared and, for the core
reset, the texel unit's buffers.

Scan
----

Every flop becomes an ASAP7 scan flop (SDFH, whose output inverts). There are
17 chains: chains 0 to 15 on ``clk``, stitched by location, and chain 16 on
``ring_clk``. No chain mixes clocks, so no lock-up latch is needed, and no
chain ends on a synchronizer's first stage. The scan ports are in the RTL,
with the outputs tied low until the chains are stitched.

The chains are stitched after placement (``flow/chains.tcl``). The 10,373
``clk`` flops are split into 16 south-to-north bands of equal count, 648 or
649 flops each, and each band is walked west to east as a serpentine of narrow
columns, so that a chain starts near the scan inputs on the west edge and ends
near the scan outputs on the east edge. Chain 16 holds the 118 ``ring_clk``
flops. Each SDFH hop inverts, so a chain inverts once per flop.

The tree stage then orders the chains again on the tree's leaves
(``leaf_chain_orders`` and ``restitch_chains`` in ``flow/scan_order.tcl``),
before any hold repair and before the port registers are balanced, since
that balancing counts the flops at the chains' ends. Stitched by location
alone, 61% of release 1.0's hops joined flops on different leaves and 37%
flops behind different clock gates, and their skew at FF made most of hold
repair's work: 5,842 of its 8,575 delay cells drove only scan inputs (run
hold-1). The leaves, taken from south to north by their centres, fill the
16 ``clk`` chains to the same 648 or 649 flops, a leaf that crosses a
chain's count being parted by height. Within a chain the leaves behind one
clock gate follow each other, the gates' groups from west to east and the
leaves of a group in a serpentine of their centres, and the flops of each
leaf in a serpentine of their own; chain 16 is ordered the same way. A hop
therefore leaves its leaf only between leaves and its gate only between
gates. Reordering after the tree was chosen over grouping by clock gate at
placement because the leaves exist only once the tree is built, and a hop
on one leaf has no skew to repair: in the tree stage's database of run
route-9, 9,289 of the 10,474 hops stay on one leaf (88.7%) and 10,316
behind one gate (98.5%), against 4,093 and 6,571 in release 1.0 (9,606 stay
on one leaf as ordered, before the port registers get clock buffers of
their own). The chains' ports, clocks and
lengths are unchanged; their wire, from one flop's centre to the next,
rises from 18.6 mm to about 35 mm, since a chain now visits each leaf
whole: about 2% more wire on a block that release 1.0 routed globally in
789 mm. The tree stage writes the new order to
``reports/scan_chains_tree.txt``, and ``make scan-sim-final`` checks it on
the final database.

``scripts/scan_shift_sim.sh`` shifts a pseudo-random pattern through every
chain of a netlist and fails on any wrong bit.

In the shift mode ``scan_en`` is timed like any input. The tester drops it
after the last shift edge, and the capture edge follows one shift period
later, so its paths to the SE pin of every scan flop and of every clock
gate need setup and hold. ``constraints/aniso.shift.sdc`` gives it the
mode's budget, 4000 ps outside the block from the mean register arrival,
against ``clk`` and, added, against ``ring_clk``, so that chain 16's flops
have a hold check against their own clock; no constant is set in the mode,
and the clock gates pass their clocks to the timer. The functional mode
holds ``scan_en`` at 0. The stages read the functional constraints only,
so the enable's tree is built for slew and fanout at placement and its hold
is not repaired, and the flow puts no buffer on a port under case
analysis. The port itself drives the tree's root buffer and eight flops of
the ring node beside the pin, whose SE pins miss hold in the shift mode on
the 850 MHz grade's base. Its metal revision puts a chain of three spares
between the port and all its loads (Metal-only ECO). ``make scan-enable``
(``scripts/scan_enable.tcl``) fails when an SE pin has no timed setup or
hold path from ``scan_en``, and prints the worst slack of each.

Throughput
----------

The block takes four probes per cycle with ``PROBE_LANES`` = 4: one quad per
cycle when N = 1, or one N-probe quad every N cycles. Three loops set it.

Request credits.
  A request credit is busy from acceptance until the splitter pops the quad,
  which is the request register, four front-end stages, the queue write and
  the ``req_ready`` flop. The quad queue therefore holds 4 + 3 = 7 entries,
  the least that keeps ``req_ready`` at 1 under one quad per cycle. With 6
  entries the front end gives 0.86 quads per cycle.

Probe credits.
  The 8 probe credits cover the issue cycle, the three stages of the position
  pipeline, the probe register and the texel unit's credit return. The
  splitter uses a returned credit one cycle after the pulse, so full rate
  needs each credit back within 3 cycles of its transfer. At 4 cycles the
  rate drops to 8/9, 3.56 probes per cycle.

Slots.
  A slot is busy from the splitter's issue to the collector's last bank read.
  In the isotropic stream at most 18 slots were busy at once in the unit
  bench, so the 128 slots fill only when the result port stalls or returns
  are held back.

The accumulate loop adds each return in one cycle, with the bypass from the
sum register for a return right behind another of the same slot, so the
collision stream never stalls. The collector reads a lane's bank only in a
cycle when that lane's return needs no read. In the isotropic and collision
streams no return reads its bank, and the collector finishes one quad per
cycle.

With fewer probe lanes, a transfer is filled with the next probes of the same
quad in index-then-lane order, so a quad takes ceil(4N / P) cycles. Two lanes
give 2.00 probes per cycle in the collision stream and 0.50 quads per cycle
isotropic. Three lanes give 64/22 = 2.91 and 0.50. Only four lanes meet the
target.

Size
----

The synthesized cell counts at each lane count come from ``make
synth-lanes`` on commit b0ef6fd (flat ASAP7 netlist, LVT, slow corner).

.. list-table::
   :header-rows: 1

   * - ``PROBE_LANES``
     - Cells
     - Flip-flops
     - Cell area (um2, macros included)
   * - 2
     - 81,543
     - 10,315
     - 12,660
   * - 3
     - 86,359
     - 10,558
     - 13,220
   * - 4
     - 85,577
     - 10,491
     - 13,058

Three lanes come out larger than four, because a transfer can then span two
probe indices and needs a second pair of offset multipliers and the lane
crossbars. The parameter is 4.

The four-lane block places at 93,621 cells (run place-1), taps and cells
added by repair included, against the first estimate of about 50,000. The estimate
is corrected to about 94,000 placed cells. Nothing was padded or cut. The
largest units are the accumulate lanes and collector (25,619 cells), the
splitter (24,008) and the front end and queue (11,699). The 16 Booth
multipliers, 16 prefix adders, 16 rounders and the 1,536 per-slot flag flops
that the lanes need account for most of the difference, together with the
FP32 datapath of the splitter. The locked cell ceiling of 100,000 still holds.

Floorplan
---------

The core is sized at 52% starting utilization: standard cells after the scan
swap (11,378 um2), plus taps (about 101 um2) and the nine macros (2,528 um2),
over the core area. That gives a core of 202.1 x 133.4 um inside a die of
206.4 x 137.7 um, 1.5 to 1, long axis east to west. The outline is fixed at
RTL freeze.

.. list-table::
   :header-rows: 1

   * - Band (from the core's south edge)
     - Contents
   * - 0 to 14 um
     - Probe output and return input registers, and each lane's A1 stage
       under its column, with the lane's ``prb_*`` and ``ret_*`` pins below
   * - 14 to 48 um
     - West column (pass-through entry registers, ring input, scan inputs),
       four lane columns of 34.0 um (630 sites), and the east column
       (pass-through exit registers, ring output, scan outputs). In each lane
       column the left macro is mirrored (MY) and the right one is R0, so
       both pin edges face the 17.3 um channel between them that holds the
       lane's A2 logic. Back-to-back macros of neighbouring columns abut.
   * - 48 to 88 um
     - Splitter lanes above their columns, slot allocator and flags
   * - 88 um to the top
     - Front end with the request pins in the west half of the north edge,
       tag macro, collector and rounders with the result pins in the east
       half, and ``clk`` and ``rst_n`` in the middle of the north edge

The macro halo is 1.08 um east and west and 0.54 um north and south. The
macros block M1 to M4. North and south pins are on M5, east and west pins on
M4. The pass-through's pins lie at the height of the macro row, and its entry
and exit registers are held by placement regions 10 um wide at the west and
east edges. Signals route on M1 to M7.

Power
-----

The rails are on M1 and M2, joined to M5 straps (0.12 um at a 5.4 um
pitch) and M6 straps (0.288 um at 5.4 um) over the whole core. Each macro has
M5 straps of its own at a 1.08 um pitch, with a VDD strap over its middle,
which join its M4 supply pins. M7 straps (0.544 um at 10.8 um) connect up to
M8 and M9 straps (1.6 um at 21.6 um).

The first grid left M6 off the macro row to keep it for the pass-through.
Its cells and macros were then fed only along M5 from the row's edges, and a
macro, which draws its current at one point of its M4 pins, had one or two
core straps across it. Run route-1 measured 11.5% drop on VDD and 12.0% on
VSS at a bank macro, and up to 39 mV in the row's cells. The pass-through
routes through the M6 tracks between the straps. The block's
supply pins are the M9 straps, which the GPU's grid feeds. Static IR drop must
stay within 3% of the supply on each rail, with 1.8 mW for each macro, and is
signed off on the isotropic run with the pass-through busy, the heavier of the
two workloads.

Spare cells
-----------

Each copy of the block must be able to take a late fix in metal only, so
the base layers carry spare cells in clusters spread over every row of
standard cells, the channels of the macro row included. A cluster holds
these LVT cells, with every input tied low and every output open:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``INVx1``, ``INVx4``
     - 1 each
     - inversion, or an inverter pair as a buffer; x4 for a long wire
   * - ``BUFx2``, ``BUFx4``
     - 2, 1
     - hold delay, buffering a load off a net
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any small gating term
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a 2:1 select or an and-or term in one cell
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - inversion under control, compare, parity
   * - ``SDFHx1``
     - 4
     - a new register bit, timed like the design's own flops
   * - ``TIELOx1``
     - 2
     - the ties, one for the flops and one for the gates

The cells are the design's own flavour and sizes: LVT, because repair and
the tree use it, never SLVT, and none of the weak ``xp`` cells, which the
repair list bars and which are slow on the longer wires that a fix brings.
A cluster is 17 spare cells and two tie cells, 2.916 um2. There are 63
clusters, 1,197 cells and 183.7 um2, which is 1.5% of release 1.1's cell
area (12,548 um2), inside the 1% to 2% allowed.

The clusters stand on a diamond lattice: rows 19 um apart, clusters 38 um
apart in a row, and every other row shifted by 19 um. Every point then
lies within 19 um (Manhattan) of a lattice point, which leaves 6 um of the
25 um rule for the clamping at the core's edges, the choice of spot and
legalization. A point that falls in a macro with its halo, or in a
pass-through fence, is moved to the nearest free side of it. The columns
of the macro row are 34 um tall, and the lane channels only 17.3 um wide,
so the lattice alone left cells up to 25.4 um from a cluster there on the
first placements. Each lane channel therefore gets two clusters of its
own, a quarter of the row's height from its ends, in place of the lattice
points that land in it, and the west and east columns get the same two
between the fence and the lane macros. Two points closer than half a pitch
are merged. Taking one cluster out leaves its cells up to about 38 um from
the next cluster, so every cluster is needed for the rule.

The clusters are added in the placement stage right after global placement.
Within 2 um (Manhattan) of its lattice point, each cluster takes the
4 x 2 um window with the least cell area, so it sits where the data flow leaves room. The
legalization after the first repair settles it, and it is then fixed
(``FIRM``), so that later legalization moves other cells around it. Cells,
tie cells and tie nets are ``dont_touch``, so that repair, port buffering
and the tree builder leave them. Their supplies are connected before that,
because ``global_connect`` skips a ``dont_touch`` cell.

The spare flops' clock pins are tied low, not hung on the tree. A
``dont_touch`` flop on a clock net stops the tree builder, a tied clock
draws no clock power, and the tree, its skew and its hold repair stay as
they would be without spares. A fix that uses a spare flop moves its clock
pin to the nearest leaf net of its clock, and the revision's sign-off then
times it. The flow's own ``check_setup`` test drops these tied clock pins
from its list of unclocked register pins, and keeps the whole list when any
other pin is on it. The chain stitcher skips spare flops, whose scan input
and enable stay tied, so no spare is in a scan chain.

``scripts/spare_report.tcl`` prints each cluster with its cells, and the
spares' count, area and share of the design's cell area, and the worst and
95th-percentile distance from a standard cell to its nearest cluster. It
fails when a cluster lacks a kind above, when the share leaves 1% to 2%,
when a cell lies more than 25 um from every cluster, or when a spare is not
``dont_touch``, is SLVT, has an unused input off its tie, or is a flop whose
scan input or enable is not tied. ``make signoff`` runs it on the base and
on the metal revision, and once on the base with the cluster nearest the
most cells taken out, where it must fail.

Metal-only ECO
--------------

A metal revision starts from the base's final database
(``7_eco_final.odb``, after the ECO round and fill) and a committed change
list (``eco/metal_2.txt``; revision 1's list, ``eco/metal_1.txt``, is the
first part of it). ``make metal`` runs ``flow/eco_metal.tcl``.
Each change names the spare buffers to put in front of a load: an
instance pin, the first register pin that an input port reaches, or every
pin that an input port drives, so that the spares sit between the port and
them. The stage takes the free spare of each kind nearest the loads, moves
its input from its tie net onto the net ahead of it, and drives the loads
from its output on a new net. Revision 2 adds a chain of three spares
between ``scan_en`` and its loads to revision 1's 18 buffers on the scan
inputs and ``prb_credit``. No
cell is added, removed, moved or resized, and the fill is never taken out.
ODB refuses to edit a ``dont_touch`` cell or net, so the used spare and its
tie net are released for the edit and held again after it.

The incremental global route is started before the first edit. The wires
of every touched net are then taken off: the net ahead of the load, the new
net, and the tie net, whose wire still reaches the pin that left it. Only
those nets get new guides, and one detailed route finishes them. Because no
cell moves, the access points of every pin, including the pins next to a
change, are those of the base, and the router keeps every other wire unless
it must move one to clear a violation. The router's result must be clean at
its first attempt, and a stop fails the stage.

The revision is then extracted in a session of its own, written as
``8_metal_final`` (database, DEF and GDS) without new fill, and timed in
both modes at SS, TT and FF, like the ECO round's result. The sign-off
configuration names the revision as the layout and the base as the start
of ``[frozen]``, which keeps the ports, the logic (only buffers may
differ), the base layers (the same cells in the same places, fill
included), the placement, the clock tree, the pins, their order and the
outline. The views come from the revision, except the LEF: its abstract
comes from the base, and the netlist step writes the revision's own
abstract and fails if it differs from the LEF.

ECO round
---------

The ECO round (``flow/eco.sh`` driving ``flow/eco.tcl``) starts from the
filled, routed block and works in rounds, each on an extraction of the
round before. Extraction rewrites the wires of the database that it reads,
so it runs in a session of its own that keeps only the parasitics and the
timing status.

In the first round, a port register more than 40 ps early on the extracted
wires gets one more clock buffer, and one more than 40 ps late moves onto a
BUFx4 beside it, fed from the net above its leaf driver whose arrival comes
nearest the mean. A clock net whose sink slew at SS is above 70 ps gets a
stronger driver (a BUFx4 or BUFx8 becomes a BUFx12, a BUFx12 its SLVT
twin). Every round then repairs slew and capacitance with 30% margins,
setup to +10 ps and hold to +10 ps, keeping 10 ps of setup slack on the
paths that hold repair lengthens. Later rounds leave the tree alone, so
that each repairs what the round before it measured. The first round is
skipped when the extracted routed block meets timing, has no pin over its
slew or capacitance limit, and has no port register more than 50 ps off.
The extraction still counts the clock nets over 70 ps whose driver round 1
could make stronger, but they no longer start a round: sign-off limits the
slew at clock pins (60 ps at TT) and the libraries' 320 ps elsewhere, and
on route-7's routed block, with five such trunk nets (up to 125.7 ps on
``clknet_1_0_0_clk``), its clock checks passed with 32.0 ps of clock-pin
slew at TT. Strengthening them in the tree stage instead would swap the
drivers of whole subtrees after the builder balanced them: on placement
estimates it would have changed 11 BUFx12 drivers, ``clknet_1_0_0_clk``
among them. Sign-off allows a port register 58.8 ps at each corner, and SS
gives the largest figure: on route-7's routed block before its round,
sign-off read 40.5 ps at SS, 32.2 ps at TT and 28.0 ps at FF on lane 3's
``u_flags.started_q[81]``, and the flow's extraction read the same 40.5 ps
at SS. So 50 ps leaves 8.8 ps; a round that runs for another reason still
moves every port register more than 40 ps off. In route-7 that register
and one at 40.0 ps started the round, and its output-buffer slew of
321.1 ps (limit 320) was not among the round's tests.

A net whose pins change keeps the parasitics of its old extracted wire,
and a new net has none. In run eco-1 the setup repair buffered the far
loads of ``u_split.output_slot[2]`` QN off its net, hold repair still saw
the net's 17.2 fF, and the routed net held 1.1 fF: its scan hop went from
+29.1 ps to -14.9 ps at FF. Every net whose pins differ from the routed
block's therefore gets a placement estimate of its wires after the tree
edits, after setup repair and after each hold step.

The new and resized cells are legalized with every other cell held, and
only the nets that the edits touched are routed again: every net of a new,
resized or moved cell, and every net whose pins changed. Repair swaps the
pins of commutative inputs and removes buffers, which changes nets whose
cells stay where they were. An earlier round that rerouted only the nets of
changed cells left those nets with wires ending on the wrong pins, and the
router stopped, so route-3 and route-4 routed the whole block again and
moved hold by 24 ps on one scan hop.

After its first pass, the router takes a kept net's pins from the wire
ends and vias that lie on them inside each worker, and it stops with
DRT-1231 when none of that pin's access points lies inside the same
worker. The last routing can leave a wire end on a flop's M2 pin shape
exactly on a gcell line, a few nanometres from the pin's nearest access
point across it, and the router's later passes use those lines as worker
edges. Release 1.1's routed block has 35 such ends, all on D, SE and SI
pins of SDFH flops, and one of them stopped a round in its third pass
(run eco-2). Every kept net with a wire end or via on a pin away from that
pin's stored access points is therefore routed again as well
(``flow/access.tcl``). A router stop fails the round, and the block is
saved as it went into the router. The rule of rerouting the nets of every
cell within 1 um of a change, and the retry after a stop, which earlier
rounds used against the same stop without finding its cause, are gone.
``make eco-round-test`` runs one round on a copy of the routed base with
the setup target raised by 30 ps, so that it changes cells, and fails
unless the router finishes at its first attempt.

The rounds end when the extracted block meets setup at SS and hold at SS
and FF with no slew or capacitance violation, or after three. The stage
then fills the block and writes the GDS. Its check (``make eco``) times
the result in both modes at SS, TT and FF, each mode in a session that
reads that mode's constraints, and fails on any setup or hold miss or any
slew or capacitance violation. The 950 MHz grade, which releases this
block, signs off only after the check; the 850 MHz grade's metal stage
starts from its base without it, and the metal stage's own check in both
modes gates the revision that the grade releases.
