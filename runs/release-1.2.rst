release-1.2: release of commit 1824430
======================================

Release 1.2 of ``aniso`` is commit 1824430. Its layout is the first metal
revision (``8_metal_final``) of a new base (``7_eco_final``): the base
layers hold 63 clusters of spare cells, and the revision connects 18 of
them by the change list ``eco/metal_1.txt`` (a spare buffer in front of the
first flop of each of the 17 scan inputs, and one between ``prb_credit``
and its port buffer), in metal only. Both are built by the same ``make
signoff`` from the committed files. Its design and flow files are those of
d676060; 1824430 adds the Liberty views and ``runs/signoff.csv`` that run
release-1.2 made from them, and the routed pictures of that run. The LEF is
unchanged from releases 1.0 and 1.1, byte for byte.

What ran
--------

- release-1.2, part 1: ``make -k -j 2 signoff SIGNOFF_FLAGS=--record`` at
  20:36 in a clean clone of 5ef6d90 beside the checkout, with an empty
  build folder and an empty home. During synthesis the clone took
  d676060, whose change (the ECO round test keeps a round that passed, and
  the README) is no input of a flow stage. It reached the base's final
  database at 22:33 (1 h 57 min), the metal revision at 23:03 (2 h 27 min)
  and the views at 23:12; the ECO round test ended at 23:05, beside the
  metal stage. The sign-off run ended at 23:41 (3 h 05 min in all) with
  SIGNOFF FAIL: 29 passed, ``frozen`` and the goals among them; failed
  ``rebuilt``; not applicable: ``antenna``, ``levels``, ``faults`` and
  ``record`` (``--record`` wrote 19 figures to ``runs/signoff.csv`` and
  compared none). ``rebuilt`` failed as expected, since the committed
  Liberty views were release 1.1's; the LEF item passed. The spare
  report, the shift simulation through all 17 chains, the four-state check,
  the floorplan and scan check, the views' acceptance with its self-tests
  and the ECO round test passed in the same make.
- release-1.2, part 2: the same clone, fast-forwarded to 1824430, whose
  changes are none of the flow stages' inputs, so that no stage ran again
  (each stage's key, the hash of its inputs, was unchanged, and the ECO
  round test found its round's key unchanged and checked the finished
  round again without running it): ``make -k -j 2 signoff`` at 23:48,
  which ran the shift and four-state simulations, the spare report's
  self-test, the views' acceptance with its self-tests, the check of the
  ECO round test and the whole sign-off run again (the spare reports and
  the floorplan and scan check are files of the build, which were up to
  date), and at 23:49, beside it, ``signoff run
  signoff/aniso.toml -j 8 --release --out build/signoff/release``, the
  command of ``make signoff-release``. ``make signoff`` ended at 00:19
  with SIGNOFF PASS (31 passed, among them ``lock``, ``rebuilt``,
  ``record`` and ``frozen``, and 4 of 4 goals; not applicable:
  ``antenna``, ``levels`` and ``faults``), and every target that ran again
  passed. The release run ended at 00:22 with SIGNOFF PASS (31
  passed, the same three not applicable).

Part 2 did not start from an empty build: the release commit's build is
part 1's, made from the same flow files.

Sign-off
--------

The tool's own lines for part 2 (``make signoff``; the clone's ``build/``
was a link to the folder that the first line names):

.. code-block:: text

   signoff 1.6d: aniso (block, asap7); logs in /var/cache/aniso-r13/signoff/full
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  size         2 of 2 items passed, 56 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 119 s
   PASS  design       14 of 14 items passed, 121 s
   PASS  bench        16 of 16 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  grid         7 of 7 items passed, 382 s
   PASS  crossings    5 of 5 items passed, 402 s
   PASS  placement    4 of 4 items passed, 405 s
   PASS  macros       7 of 7 items passed, 501 s
   PASS  frozen       8 of 8 items passed, 515 s
   PASS  parasitics   3 of 3 items passed, 602 s
   PASS  electrical   13 of 13 items passed, 604 s
   PASS  slack        36 of 36 items passed, 624 s
   PASS  corners      11 of 11 items passed, 626 s
   PASS  lvs          7 of 7 items passed, 670 s
   PASS  rtl          6 of 6 items passed, 842 s
   PASS  gatesim      24 of 24 items passed, 891 s
   PASS  power        4 of 4 items passed, 982 s
   PASS  drc          3 of 3 items passed, 1452 s
   PASS  mutants      2 of 2 items passed, 1497 s
   PASS  ir           2 of 2 items passed, 1540 s
   PASS  routing      5 of 5 items passed, 1596 s
   PASS  exceptions   3 of 3 items passed, 1817 s
   PASS  clocks       16 of 16 items passed, 1817 s
   PASS  constrained  19 of 19 items passed, 1818 s
   PASS  sdc          21 of 21 items passed, 1819 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aniso: 31 passed; not applicable: antenna, levels, faults

and for the release run:

.. code-block:: text

   signoff 1.6d: aniso (block, asap7); logs in /var/cache/aniso-r13/signoff/release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  size         2 of 2 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 109 s
   PASS  design       14 of 14 items passed, 140 s
   PASS  bench        16 of 16 items passed, 163 s
   PASS  placement    4 of 4 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  crossings    5 of 5 items passed, 479 s
   PASS  grid         7 of 7 items passed, 505 s
   PASS  frozen       8 of 8 items passed, 540 s
   PASS  lvs          7 of 7 items passed, 683 s
   PASS  parasitics   3 of 3 items passed, 699 s
   PASS  electrical   13 of 13 items passed, 699 s
   PASS  slack        36 of 36 items passed, 705 s
   PASS  corners      11 of 11 items passed, 705 s
   PASS  macros       7 of 7 items passed, 766 s
   PASS  power        4 of 4 items passed, 848 s
   PASS  rtl          6 of 6 items passed, 850 s
   PASS  gatesim      24 of 24 items passed, 1253 s
   PASS  ir           2 of 2 items passed, 1295 s
   PASS  routing      5 of 5 items passed, 1433 s
   PASS  mutants      2 of 2 items passed, 1435 s
   PASS  drc          3 of 3 items passed, 1469 s
   PASS  exceptions   3 of 3 items passed, 1949 s
   PASS  clocks       16 of 16 items passed, 1949 s
   PASS  constrained  19 of 19 items passed, 1949 s
   PASS  sdc          21 of 21 items passed, 1952 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aniso: 31 passed; not applicable: antenna, levels, faults

Both runs printed the same figures as part 1, which ``--record`` wrote to
``runs/signoff.csv`` and ``record`` compared (21 of 21): cell area
12,731.3 um2, wire 642,848 um, power 93.491 mW (TT, ``test=isotropic``),
setup +7.99 ps at SS (``u_split.exponent3[58]`` to ``u_split.prb_v[111]``),
hold +9.66 ps at FF (the scan hop ``u_split.exponent3[30]`` to
``u_split.magnitude3[165]`` SI), 45,210 timed endpoints. By corner,
functional mode: setup +7.99 ps (SS), hold +31.68, +16.35 and +9.66 ps at
SS, TT and FF (the shift mode the same hold). Slew at most 262.2 ps at SS
(limit 320), clock-pin slew 33.4 ps at TT (limit 60), port skew 40.1 ps at
SS (limit 58.8), IR drop 2.01% (14.1 mV) on VDD and 1.51% on VSS (limit
3%), 0 of 96,429 signal nets open, 96,323 placed cells besides fill, taps
and the 9 macros, goals 4 of 4 (``power_mw`` 93.491 against at most
93.7).

Spare cells
-----------

The placement stage added 63 clusters of 19 cells after global
placement (``spares: 63 clusters, 1197 cells``); the first legalization
moved cells by 0.4 um on average and 17.0 um at most, and placement ended
at +1.01 ps of setup on its estimate, as in run metal-1. The report on the
released metal revision (``reports/spares_metal.txt``; the base's,
``reports/spares_base.txt``, is the same but for the spares in use):

.. code-block:: text

   spare_report: reading build/flow/8_metal_final.odb
   spare_report: 63 clusters, 1197 spare cells, 183.71 um2
   spare_report: design cell area 12547.6 um2 without spares, fill and taps; spares 1.46%
   spare_report: kinds TIELOx1=126 INVx1=63 INVx4=63 BUFx2=126 BUFx4=63 NAND2x1=126 NOR2x1=126 AOI22x1=63 OAI22x1=63 XOR2x1=63 XNOR2x1=63 SDFHx1=252
   spare_report: 95126 standard cells, nearest cluster worst 23.12 um, 95th percentile 17.73 um (Manhattan, centre to centre)
   spare_report: farthest cell hold5249 at 172.61 35.77 um, nearest spare_c19
   spare_report: 18 spares in use: spare_c00_BUFx2_1 spare_c06_BUFx2_1 spare_c09_BUFx2_1 spare_c12_BUFx2_0 spare_c21_BUFx2_0 spare_c21_BUFx2_1 spare_c22_BUFx2_0 spare_c28_BUFx2_0 spare_c28_BUFx2_1 spare_c29_BUFx2_0 spare_c34_BUFx2_0 spare_c34_BUFx2_1 spare_c41_BUFx2_0 spare_c41_BUFx2_1 spare_c47_BUFx2_0 spare_c47_BUFx2_1 spare_c53_BUFx2_0 spare_c53_BUFx2_1
   spare_report: PASS

Each cluster lists the same kinds (two ``TIELOx1``, one ``INVx1`` and
``INVx4``, two ``BUFx2``, one ``BUFx4``, two ``NAND2x1`` and ``NOR2x1``,
one ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``XNOR2x1``, four
``SDFHx1``). The report's self-test (``tests/run_spare_report.sh``, in
``make spare-report``) took the cluster nearest the most cells out of the
base and failed on the distance rule, as it should. From the power report
by instance of part 1's sign-off run (TT, ``test=isotropic``), the 1,197
spare cells draw 1.67 uW, all but 1 nW of it leakage.

Base
----

The base's stages ran as in run metal-1 and gave the same figures: the
routed block met every target before any ECO round.

.. code-block:: text

   setup_ss 8.358536085495416
   hold_ss 30.309088572266774
   hold_ff 7.786188360725532
   slew_over 0
   capacitance_over 0
   port_registers_off 0
   clock_nets_slow 5
   eco: 7_eco_0 needs no round 1

.. list-table::
   :header-rows: 1

   * - Stage
     - release-1.2 (s)
     - release-1.1 (s)
   * - Synthesis
     - 235
     - 348
   * - Scan, floorplan, macros, pins and grid
     - 109
     - 144
   * - Placement, spares included
     - 371
     - 543
   * - Scan chains
     - 118
     - 168
   * - Clock tree
     - 1,399
     - 1,714
   * - Global route and repair
     - 2,104
     - 3,567
   * - Detailed route
     - 2,533
     - 4,407
   * - Fill and GDS
     - 29
     - 40
   * - ECO stage (extraction, no round), fill, GDS and timing in both modes
     - 430
     - 641
   * - Metal stage
     - 1,429
     -
   * - Metal revision's extraction, GDS and timing in both modes
     - 464
     -

The times are each stage's own (``logs/times.txt``); the timing runs in
both modes go side by side, so those rows are sums. Release 1.1's stages
shared the cores with trial runs, this run's only with its own ECO round
test. Detailed routing of the base ended with 0 violations after 28,394,
5,071 and 4,237 in its first three passes, at 15.7 GB.

Metal revision
--------------

``make metal`` read ``eco/metal_1.txt`` and connected 18 spare ``BUFx2``,
each the free one nearest its load (``logs/metal.log``):

.. code-block:: text

   eco_metal: scan_in[0] (u_accum.g_lane\[0\].u_lane.a0_data_q\[26\]$_DFF_P_/SI) behind spare_c00_BUFx2_1, from scan_in_buffered_0
   ...
   eco_metal: scan_in[16] (u_ring.u_node.first_data\[0\]$_DFF_P_/SI) behind spare_c21_BUFx2_1, from scan_in_buffered_16
   eco_metal: prb_credit (input994/A) behind spare_c09_BUFx2_1, from prb_credit
   eco_metal: 18 changes, 18 spares used, 48 nets changed
   eco_metal: 35 nets off their access points, 83 nets to route
   eco_metal: 0 antenna violations

The 48 changed nets are the 18 nets ahead of the loads, the 18 new nets
and 12 tie nets; ``flow/access.tcl`` added the 35 kept nets with a wire
end on a flop pin away from its access points (35, as in run metal-1). The router ran once and finished clean at its first attempt:
619, 376, 368, 1, 1 and 0 violations in its passes, 16 min 21 s of
detailed routing at 17.2 GB peak, with no DRT-1231 and no stop. The
stage took 1,429 s. The change list the stage wrote
(``reports/8_metal_changes.txt``) names the base, the list, the 18
spares and the nets.

Sign-off's ``frozen`` check compared the revision with the base's final
database of the same build (part 1: ``PASS  frozen  8 of 8 items passed,
374 s``). Its report (``signoff/full/report.json``) reads 0 changes on
each of its items, ``ports``, ``logic``, ``base_layers``, ``placement``,
``clock_tree``, ``pins``, ``pin_order`` and ``outline``, and the figures
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 363. The stage routed 83 nets;
the other nets of the 363 were not listed and compared one by one here.
The likely cause is that the router clears the violations that its own
check reads on the routed base by moving wires of other nets (README,
Open items), as in run metal-1 (336 for 80).

The revision's extraction and its timing in both modes
(``logs/metal_check_func.log`` and ``logs/metal_check_shift.log``):

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Metal revision
   * - Setup at SS, ``func``
     - +8.36 ps
     - +7.99 ps
   * - Hold at SS, TT and FF, ``func``
     - +30.31, +16.35, +7.79 ps
     - +31.68, +16.35, +9.66 ps
   * - Hold at SS, TT and FF, ``shift``
     - +37.15, +20.80, +12.09 ps
     - +37.15, +20.80, +12.09 ps
   * - Slew and capacitance violations
     - 0
     - 0

The views' abstract step wrote the LEF from the base, and the netlist step
found the revision's own abstract equal to it; the LEF is byte for byte
release 1.1's (``rebuilt``'s LEF item passed in both parts).

All-layer ECO round
-------------------

``make eco-round-test`` (``tests/run_eco_round.sh``, in ``make signoff``)
copied the routed base (``6_final.odb``) to ``build/eco_round`` and ran
one round of ``flow/eco.sh`` there with the setup target raised by 30 ps,
on 8 threads, beside the metal stage:

.. code-block:: text

   eco round: round 1 ran in 1747 s
   eco round: 211 cells changed (57 added, 154 resized, 0 moved; 0 removed)
   eco round: 584 nets routed again (35 of them for wire ends off their pins' access points), 527 wires taken off
   eco round: router violations by pass: 2211 450 432 14 6 6 0
   eco round: router pin access 00:04:53, detail routing 00:18:19
   eco round: setup_ss 8.36 ps before the round, 38.32 ps after it (extracted)
   eco round: hold_ss 30.31 ps before the round, 31.94 ps after it (extracted)
   eco round: hold_ff 7.79 ps before the round, 10.02 ps after it (extracted)
   eco round: PASS

The router ran once, with no DRT-1231 and no whole-block retry, at
18.3 GB peak. The round's database is a test result only and is not the
release's. Run eco-2's round on release 1.1's block, with the
same raise, changed 216 cells and routed 586 nets in 10 passes.

Views' acceptance
-----------------

``scripts/accept_views.sh`` in part 1 passed every check on the
revision's views, and each self-test failed as it should (the SS model
less one setup arc, the functional SDC less one output delay, a netlist
with one spare flop's clock moved from its tie onto ``scan_en``, and the
LEF less its M7 obstruction):

.. code-block:: text

   accept: PASS lef: size, pins, sides, layers and obstructions match 8_metal_final.def
   accept: PASS sdc func: reads alone and constrains every port
   accept: PASS sdc shift: reads alone and constrains every port
   accept: PASS liberty ss: every port's setup and hold slack within 8.0 ps of the flat block
   accept: PASS liberty ff: every port's setup and hold slack within 8.0 ps of the flat block
   accept: PASS self-test liberty: the model less one arc fails
   accept: PASS self-test sdc: the constraints less one output delay fail
   accept: PASS self-test sdc: a spare flop whose clock is not tied fails
   accept: PASS self-test lef: the abstract less its M7 obstruction fails
   accept: PASS

The Liberty model at FF against the flat block (``accept/top_ff.log``),
worst hold slack of each input group in ps:

.. code-block:: text

   top: group  ports  check count       flat      model difference largest port
   top: l1_    input  hold    273      30.52      29.88      -0.64        -2.16
   top: prb_   input  hold      1      25.73      23.72      -2.01        -2.01
   top: req_   input  hold    341      15.57      14.79      -0.78        -1.96
   top: res_   input  hold      1      33.04      31.26      -1.78        -1.78
   top: ret_   input  hold    336      16.01      15.42      -0.59        -2.07
   top: ring_  input  hold     29      18.87      17.94      -0.93        -1.04
   top: scan_  input  hold     17      25.17      24.64      -0.53        -0.90
   top: every port within 8.0 ps of the flat block at FF

Every input group reaches at least +15.57 ps flat and +14.79 ps on the
model (``req_``), above the +10 and +8 of the target. The change took the
``scan_`` group from release 1.1's +5.95 and +4.64 ps to +25.17 and
+24.64 ps, and ``prb_credit`` from metal-1's +9.86 and +7.83 ps to +25.73
and +23.72 ps.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (1789876)
     - Release 1.2 (1824430)
     - Target
   * - Spare clusters
     - none
     - 63 clusters, 1,197 cells, 183.7 um2 (1.46% of 12,548 um2); worst
       distance 23.12 um, 95th percentile 17.73 um
     - 1% to 2%, 25 um: met
   * - Metal revision, ``frozen``
     - not applicable
     - PASS, 8 of 8: no cell added, removed, resized or moved; 363 nets rerouted, 83 of them routed by the stage (48 changed, 35 off their access points)
     - PASS: met
   * - Metal change: router
     - not applicable
     - 0 violations at the first attempt (619 in the first pass)
     - met
   * - LEF
     - release 1.0's
     - release 1.1's, byte for byte
     - unchanged: met
   * - HB delay cells
     - 3,465 (611 scan, 1,113 register, 1,741 input paths)
     - 3,458 (604 scan, 1,084 register, 1,770 input paths)
     - at most 4,000: met
   * - Placed cells, fill and taps aside, spares included
     - 95,143
     - 96,332 (95,126 standard cells without the spares' 1,197 and the 9 macros)
     - at most 97,000: met
   * - Cell area
     - 12,548 um2
     - 12,731 um2, 183.7 um2 of it spares
     -
   * - Power, TT, isotropic
     - 93.44 mW
     - 93.49 mW
     - at most 93.7: met
   * - Delay cells' own power
     - 0.724 mW
     - 0.733 mW (spares: 1.7 uW)
     - reported (open row)
   * - Hold at FF, flat / model: ``scan_``
     - +5.95 / +4.64 ps
     - +25.17 / +24.64 ps
     - +10 / +8: met
   * - ``prb_``
     - +14.30 / +11.20
     - +25.73 / +23.72
     - met
   * - ``req_``
     - +17.28 / +15.66
     - +15.57 / +14.79
     - met
   * - ``ret_``
     - +15.82 / +14.38
     - +16.01 / +15.42
     - met
   * - ``res_``
     - +34.91 / +32.12
     - +33.04 / +31.26
     - met
   * - ``l1_``
     - +25.43 / +23.97
     - +30.52 / +29.88
     - met
   * - ``ring_``
     - +19.34 / +18.10
     - +18.87 / +17.94
     - met
   * - Setup in sign-off, SS
     - +15.0 ps, TNS 0
     - +7.99 ps, TNS 0
     - not negative: met
   * - Hold in sign-off, SS / TT / FF
     - +31.4 / +16.4 / +6.1 ps
     - +31.7 / +16.4 / +9.7 ps
     - not negative: met
   * - Clock-pin slew at TT, port skew at SS
     - 40.4 ps, 39.6 ps
     - 33.4 ps, 40.1 ps
     - 60 ps, 58.8 ps: met
   * - IR drop, VDD and VSS
     - 2.02%, 1.51%
     - 2.01%, 1.51%
     - 3%: met
   * - SLVT share, placed database
     - 0.88% of 88,801 cells
     - 0.87% of 89,872 cells
     - at most 25%: met
   * - Shift simulation, all 17 chains
     - pass
     - pass, with the spare buffers in the scan inputs' paths
     - no wrong bit: met

The delay cells by class and their power come from
``scripts/hold_classes.tcl`` on the metal revision with its extraction and
the power by instance of part 1's sign-off run (release 1.1: the same on
its ECO database). The delay cells' own power stays the project's open row
in ``tb/pending``.
