route-9: scan chains on the tree's leaves and hold margins by class
===================================================================

The flow of commit 585b94e (the tree and global-route stages of 521b180
differ from it in comments only), run in a copy of the checkout with a
build that began from release-1.0's databases through the stitched chains
(``3_1_chains.odb``, which the new chain stage rebuilt byte for byte), so
that the run started at the tree stage: ``make -j 2 grt``, then
``make -k -j 2 signoff SIGNOFF_FLAGS=--record``. The threads were the
flow's pinned counts (4, and 8 for global and detailed routing). Runs of
``scripts/hold_classes.tcl`` measured each stage's database as in run
hold-1.

Tree stage
----------

29 minutes (1,742 s; release 1.0: 1,943 s). The chains were ordered again
on the tree's leaves: 9,606 of the 10,474 hops on one leaf net and 10,316
behind one clock gate as ordered, 9,289 on one leaf in the saved database
once the port registers had clock buffers of their own (release 1.0: 4,093
and 6,571). ``scripts/scan_shift_sim.sh`` on the stage's database, with
the chain order that the stage wrote (``reports/scan_chains_tree.txt``),
shifted all 17 chains with no wrong bit (244 s).

Hold repair took 537 delay cells: 534 in the first pass (477 endpoints
under 8 ps at SS or FF), 3 in the second, which set aside the 9,289
one-leaf scan inputs and repaired the rest to 15 ps, and none in the pad
step. The paths from the input ports were set aside. The saved database
holds 1,710 delay cells (release 1.0's tree: 8,533):

.. list-table::
   :header-rows: 1

   * - Class
     - Route-9
     - Release 1.0
   * - Driving only scan inputs
     - 609
     - 5,833
   * - Register paths
     - 1,101
     - 1,248
   * - Input-port paths
     - 0
     - 1,452

Global-route stage
------------------

47 minutes (2,824 s; release 1.0: 2,076 s). The first global route had no
overflow and less demand than release 1.0's (1,046,047 against 1,075,553
track units; 766 mm of wire against 789 mm). Setup repair reached +15.0 ps
on the estimate. Hold repair then added 1,755 delay cells: 1,317 in the
first pass (2,383 endpoints under 5 ps) and 438 in the second (685
endpoints under the register margin of 10 ps or the input ports' 20 ps),
none in the pad step. After the hold repair the estimate read setup at
-12.0 ps on lane 0's ``a2_product_q[50]`` (TNS -32.0 ps), from
``a0_count_q[2]``, whose launching clock arrives 71 ps after the capturing
one; setup had been +15.0 ps before it. Hold at the end: +8.23 ps at FF,
+31.4 ps at SS.

On a fresh global route of the saved database (``hold_classes.tcl``),
3,465 delay cells: 611 scan, 1,113 register and 1,741 on input paths, of
which 512 on ``l1_in_data`` (two on each bit), 491 on ``ret_data``, 236
on ``req_u`` and 163 on ``req_v``. Worst hold at FF by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Under 10 / 15 / 20 ps
   * - Scan hop on one leaf (9,289 SI pins)
     - 8.23
     - 2 / 2,889 / 7,049
   * - Scan hop between leaves
     - 10.32
     - 0 / 21 / 230
   * - Register
     - 10.75
     - 0 / 37 / 310
   * - ``ret_``
     - 12.65
     - 0 / 13 / 30
   * - ``prb_``
     - 24.27
     - 0 / 0 / 0
   * - ``req_``
     - 21.90
     - 0 / 0 / 0
   * - ``ring_``
     - 19.49
     - 0 / 0 / 1
   * - ``scan_in``
     - 24.38
     - 0 / 0 / 0
   * - ``l1_``
     - 37.46
     - 0 / 0 / 0

The ``ret_`` paths read 12.65 ps on this fresh route where the stage's own
estimate had repaired them to 20 ps: the estimate of one global route
against another differs by several ps on these paths.

At release 1.0's extraction the registers that capture the ``l1_in_data``
and lane 0's ``ret_data`` bits are clocked 13.4 and 9.8 ps after the mean
register arrival at SS, but 18.0 and 16.4 ps after it at FF, and the
reference register of the input delays arrives 12 ps before the FF mean:
their clocks come through ``clkbuf_leaf_13_clk``, a BUFx8 that drives three
clock gates over long wires (71.8 ps at FF). The input paths therefore
need 30 to 60 ps of delay at FF, which the delay cells give.

Detailed routing
----------------

69 minutes (4,151 s; release 1.0: 4,006 s): 28,452, 4,970 and 4,013
violations after the first three passes, then 75, 45, 37, 17, 17 and 0.

ECO stage
---------

The extraction of the routed block read setup at -10.05 ps at SS, hold at
+31.76 ps at SS and +9.65 ps at FF, with no pin over its slew or capacitance
limit and no port register more than 50 ps from the mean, so one round ran:
setup repair resized 9 cells (5 endpoints), hold repair added 7 delay cells,
and the router took the round's 1,434 nets again to 0 violations. The
round's extraction read setup +8.22 ps at SS and hold +22.12, +16.64 and
+7.04 ps at SS, TT and FF in the functional mode (+37.13, +20.29 and
+12.01 ps in the shift mode), and the stage's timing check passed in both
modes. The final database holds 95,181 standard cells besides 4,087 taps
and the fill (95,190 with the nine macros; release 1.0: 100,240), 3,471 of
them delay cells (354 um2), in 12,552 um2 of cells (release 1.0: 13,068).

Hand-off views and their acceptance
-----------------------------------

``make views`` wrote the LEF, both Liberty views and both SDC views, and
``scripts/accept_views.sh`` passed every check, each self-test failing as it
should. Worst hold at FF of each input group, flat block and Liberty model,
in ps: ``ret_`` 13.50 and 12.12, ``req_`` 15.16 and 13.61, ``prb_`` 13.24
and 10.23, ``res_`` 33.16 and 30.33, ``l1_`` 30.56 and 29.20, ``ring_``
19.15 and 17.95, ``scan_`` 10.31 and 9.08 (release 1.0: ``ret_`` 0.44 and
-0.86). The Liberty views at SS passed within 8 ps of the flat block at
every port.

Trial grt-1: setup recovery after the hold repair
-------------------------------------------------

The global-route stage with one more pass at its end (``repair_timing
-setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal``, then
legalization and the incremental route), from route-9's tree database, on
four threads instead of the stage's eight. Up to the new pass it repeated
route-9's stage: the same 1,317 and 438 delay cells and -12.04 ps of setup
after them. The pass found 12 endpoints under 10 ps, resized 51 cells, and
the stage ended at +9.78 ps of setup (TNS 0) and +8.23 ps of hold at FF on
its estimate. The pass is in ``flow/route.tcl`` from the commit after
521b180; no whole run has used it yet.

Hold and delay cells after extraction
-------------------------------------

``hold_classes.tcl`` on the ECO database with the flow's extraction and
the power by instance of route-9's sign-off run (TT, ``test=isotropic``):

.. list-table::
   :header-rows: 1

   * - Delay cells
     - Route-9
     - Power (mW)
     - Release 1.0
     - Power (mW)
   * - Driving only scan inputs
     - 618
     - 0.066
     - 5,842
     - 0.444
   * - Register paths
     - 1,112
     - 0.145
     - 1,256
     - 0.188
   * - Input-port paths
     - 1,741
     - 0.512
     - 1,477
     - 0.489
   * - All
     - 3,471 (354 um2)
     - 0.723
     - 8,575 (875 um2)
     - 1.121

Worst hold at FF by class on the flow's extraction, in ps: scan hops on one
leaf 10.01, between leaves 10.13, register 11.87, ``ret_`` 10.23, ``req_``
11.88, ``prb_`` 9.97, ``scan_in`` 7.04, ``ring_`` 19.54, ``l1_`` 27.29
(release 1.0: 10.63, 3.67, 10.49, 1.49, 10.92, 13.56, 11.90, 19.86,
31.71). From the global route (a fresh route of the saved database) to the
extraction the 1st percentile of the shift was -3.65 ps for scan hops on
one leaf, -6.62 ps between leaves, -8.05 ps for the register class and
-12.17 ps for ``ret_``, close to run hold-1's figures.

Sign-off
--------

``signoff run signoff/aniso.toml --only slack,clocks,electrical,power``
on the final database, while the views were written: SIGNOFF PARTIAL, the
four checks passed (electrical 13 of 13, slack 36 of 36, power 4 of 4,
clocks). Its figures: power 93.44 mW at TT on the isotropic workload
(release 1.0: 93.71); setup +8.22 ps at SS; hold +27.3, +16.6 and +10.0 ps
at SS, TT and FF in both modes (release 1.0: +29.8, +14.9 and +0.19);
clock-pin slew 40.2 ps; port registers within 40.7 ps of the mean arrival.

The whole sign-off run of ``make signoff`` (``SIGNOFF_FLAGS=--record``)
then ran on the same build, beside the views' acceptance and the shift
simulation, and ended SIGNOFF FAIL with 28 checks passed and only
``rebuilt`` failed, as it must: the committed Liberty views are release
1.0's (the LEF is equal). Its goals passed, ``power_mw`` at most 93.7
among them. Its record went to route-9's copy of ``runs/signoff.csv`` and
is not committed, since the flow now has the setup recovery of grt-1. The
shift simulation on the ECO database passed all 17 chains in the order
that the tree stage wrote. The tool's lines::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   FAIL  rebuilt      1 of 3 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 76 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  crossings    5 of 5 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 199 s
   PASS  lvs          7 of 7 items passed, 435 s
   PASS  rtl          6 of 6 items passed, 562 s
   PASS  parasitics   3 of 3 items passed, 574 s
   PASS  electrical   13 of 13 items passed, 574 s
   PASS  slack        36 of 36 items passed, 577 s
   PASS  corners      11 of 11 items passed, 578 s
   PASS  macros       7 of 7 items passed, 581 s
   PASS  power        4 of 4 items passed, 787 s
   PASS  gatesim      24 of 24 items passed, 848 s
   PASS  drc          3 of 3 items passed, 1120 s
   PASS  mutants      2 of 2 items passed, 1287 s
   PASS  ir           2 of 2 items passed, 1300 s
   PASS  routing      5 of 5 items passed, 1514 s
   PASS  exceptions   3 of 3 items passed, 1800 s
   PASS  constrained  19 of 19 items passed, 1801 s
   PASS  clocks       16 of 16 items passed, 1802 s
   PASS  sdc          21 of 21 items passed, 1806 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_probes_per_cycle=4 bench_cycles=1297 bench_quads_per_cycle=1 bench_result_latency_max=826 bench_result_latency_mean=241.7 bench_skew_probes_per_cycle=4 synth_cells=85568 die_area_um2=28420 core_area_um2=26952 cell_area_um2=12552 wire_length_um=6.4044e+05 power_mw=93.439 period_ns=1.176 setup_slack_ns=0.008218 hold_slack_ns=0.010008 timed_endpoints=45210 exceptions=14 excepted_endpoints=108 max_delays_ns=11.176
   SIGNOFF FAIL aniso (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Picture
-------

``doc/images/aniso_route9.png`` is route-9's routed, filled ECO database,
drawn by ``flow/image.tcl`` and reduced by the rule that makes
``doc/images/aniso_routed.png`` (``make signoff`` in route-9's copy),
and copied under this name; the README's picture stays release 1.0's.
