Runs
====

Each run that decided something, with the commit it ran on. Timing figures
are at SS (0.63 V, 100 C) with the ``func`` constraints at 1.176 ns, and
at 1.052 ns for the runs of the 950 MHz grade (names ending in ``-950``
or ``-950-slvt``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (cells, um2)
     - Record
   * - bench-1
     - b0ef6fd
     - RTL sign-off checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``bench-1.rst``
   * - lanes-1
     - 8073699
     - RTL bench at 2 and 3 probe lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - this table
   * - place-1
     - b0ef6fd
     - placement
     - -0.5
     - -0.5
     - +10.4
     - not routed
     - not routed
     - 93,621 cells, 14,477 um2 with macros
     - ``place-1.rst``
   * - place-2
     - 12923ab
     - placement
     - +0.7
     - 0.0
     - +10.5
     - not routed
     - not routed
     - n/a
     - this table
   * - cts-1
     - 12923ab (scripts), 866230b (database)
     - global route
     - -57.0 (clk), -3110 (scan inputs)
     - not read
     - -64.2 SS, -66.2 FF
     - 0
     - not routed
     - 12,526 hold buffers added
     - ``cts-1.rst``
   * - cts-2
     - 64a0d01
     - clock tree
     - -0.41
     - -0.68
     - -100.2 (scan hops)
     - not routed
     - not routed
     - 1,718 hold buffers added
     - ``cts-2.rst``
   * - route-1
     - 0abd660 (without the port-register balancing)
     - detailed route, fill, GDS, whole sign-off
     - +2.3 (sign-off)
     - 0.0
     - -49.8 (shift, ``rst_n``), -3.5 (FF, func)
     - 0
     - 0 router violations, DRC and LVS pass
     - 77 + 52 hold buffers, 13,000 um2 of cells
     - ``route-1.rst``
   * - route-2
     - f76e77a
     - ECO round and whole sign-off
     - -9.95 (sign-off)
     - -22.5
     - +6.8 FF, +15.2 SS
     - 0
     - 0 router violations, DRC and LVS pass
     - 13,319 um2 of cells, 102,398 placed
     - ``route-2.rst``
   * - route-3
     - a98452c, ECO script of 978065b
     - whole flow from an empty build and sign-off
     - +17.2 (sign-off, on rewritten wires)
     - 0.0
     - +5.4 FF
     - 0
     - 0 router violations in the ECO reroute; sign-off's routing, DRC and LVS failed on wires that extraction had rewritten
     - 13,150 um2 of cells, 100,737 placed
     - ``route-3.rst``
   * - route-4
     - a247422
     - whole flow from an empty build and sign-off, in one run
     - +12.2 (sign-off)
     - 0.0
     - -23.9 FF (one scan hop)
     - 0
     - 0 router violations; sign-off's routing, DRC and LVS pass
     - 13,369 um2 of cells
     - ``route-4.rst``
   * - cts-3
     - e00a130 (T5)
     - tree stage from route-4's stitched chains, estimates only
     - -17.5 (placement estimate, before global-route repair)
     - n/a
     - +12.6
     - n/a
     - n/a
     - n/a
     - ``cts-3.rst``
   * - route-5
     - e00a130 (ECO stage only)
     - ECO rounds on route-4's routed block and sign-off
     - +11.6 (sign-off)
     - 0.0
     - +9.6 FF, +16.2 TT, +25.8 SS
     - 0
     - 0 router violations; sign-off's routing, DRC and LVS pass
     - 13,375 um2 of cells
     - ``route-5.rst``
   * - route-6
     - 0bb1420
     - whole run from an empty build; detailed route killed (out of memory)
     - -13.6 (global-route estimate)
     - -24.8
     - +16.1 (global-route estimate)
     - 0
     - not routed
     - n/a
     - ``route-6.rst``
   * - cts-4
     - 7628ea2 (C5), from route-6's chains
     - tree stage, estimates only
     - -69.6 (placement estimate, before the tree stage's repair)
     - -10,470
     - n/a
     - n/a
     - n/a
     - n/a
     - ``cts-4.rst``
   * - eco-1
     - working copies of ``flow/eco.tcl`` (E1b, E1c), 8aee785 (E1d)
     - ECO round 1 on route-4's routed block
     - +9.8 (E1b, extracted)
     - n/a
     - -14.9 FF (E1b, one scan hop)
     - n/a
     - 0 router violations
     - n/a
     - ``eco-1.rst``
   * - route-7
     - 5dc569c, ECO stage 0d1f917
     - whole run from an empty build to the ECO round; stopped in the
       round's router retry after DRT-1231
     - +12.9 (extracted routed block, before the ECO)
     - 0.0
     - -1.4 FF, +15.0 SS (extracted, before the ECO)
     - 0
     - 0 router violations before the ECO
     - n/a
     - ``route-7.rst``
   * - ndr-1
     - route-7's global-route database (5dc569c), edited in a session of its own
     - detailed route, first pass only, with one clock rule and a normal
       Pad layer (ndr-1a) and with the rules left in the block (ndr-1b)
     - n/a
     - n/a
     - n/a
     - n/a
     - 27,585 after the first pass (ndr-1a)
     - n/a
     - ``ndr-1.rst``
   * - route-8
     - 3cb5eac
     - whole run from an empty build to sign-off, no ECO round needed;
       SIGNOFF PASS
     - +18.6 (sign-off)
     - 0.0
     - +0.19 FF, +29.8 SS (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 13,068 um2 of cells
     - ``route-8.rst``
   * - release-1.0
     - e2ff31a
     - whole run from an empty build to sign-off, then the release bars;
       no ECO round needed; SIGNOFF PASS, then SIGNOFF PASS with
       ``--release``
     - +18.6 (sign-off)
     - 0.0
     - +0.19 FF, +29.8 SS (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 13,068 um2 of cells
     - ``release-1.0.rst``
   * - rebuild-1
     - e2ff31a
     - second build from an empty build to the views, beside release-1.0;
       ``rebuilt`` PASS, views equal to release-1.0's byte for byte
     - +18.6 (flow's extraction)
     - 0.0
     - +1.49 FF, +29.8 SS (flow's extraction)
     - 0
     - 0 router violations
     - n/a
     - ``release-1.0.rst``
   * - hold-1
     - a5ad3f3
     - measurement of release-1.0's databases: hold at FF by path class
       after the tree, global route and extraction; delay cells by class
       with area and power; scan hops on one leaf and behind one gate
     - n/a
     - n/a
     - +1.49 FF (flow's extraction)
     - n/a
     - n/a
     - 8,575 delay cells, 875 um2
     - ``hold-1.rst``
   * - route-9
     - 585b94e
     - tree to an ECO database from release-1.0's stitched chains: chains
       on the tree's leaves, hold margins by class; one ECO round (setup
       -10.0 ps at SS after routing); SIGNOFF FAIL on ``rebuilt`` only
       (28 passed), the committed views being release 1.0's
     - +8.22 (sign-off)
     - 0.0
     - +10.0 FF, +27.3 SS (sign-off)
     - 0
     - 0 router violations after routing and after the ECO round
     - 12,552 um2 of cells, 3,471 delay cells
     - ``route-9.rst``
   * - grt-1
     - aadfe5a
     - global-route stage with the setup pass after hold repair, from
       route-9's tree database, four threads
     - +9.78 (stage's estimate)
     - 0.0
     - +8.23 FF (stage's estimate)
     - 0
     - not routed
     - n/a
     - ``route-9.rst``
   * - release-1.1
     - c8552cb, then 1789876
     - clean clone, empty build: ``make -k -j 2 signoff
       SIGNOFF_FLAGS=--record`` to the views and record (SIGNOFF FAIL on
       ``record``, open ``rebuilt``); no ECO round; at 1789876 ``make
       signoff`` and the release run in the same build: SIGNOFF PASS in both (30 passed)
     - +15.02 (sign-off)
     - 0.0
     - +6.11 FF, +31.38 SS (sign-off)
     - 0
     - 0 router violations; DRC, LVS and routing pass
     - 12,548 um2 of cells, 3,465 delay cells, 95,143 placed cells
     - ``release-1.1.rst``
   * - gates-1
     - c8552cb and ``runs/trials/gates-1_cts.patch``
     - trial: clock gates of input-capture registers hung earlier at the
       tree stage, from route-9's stitched chains; stopped at the
       global-route stage's first estimate (``l1_`` hold -65.2 ps against
       -43.9 ps)
     - -56.6 (first global-route estimate)
     - n/a
     - -73.9 FF (first global-route estimate)
     - 0
     - not routed
     - n/a
     - ``power-1.rst``
   * - trim-1
     - c8552cb and ``runs/trials/trim-1_trial.tcl`` (its trim procedure is not kept)
     - trial: delay cells removed or made smaller where their paths keep
       the margin, at the global-route stage, from route-9's global-route
       database
     - +10.11 (stage's estimate)
     - 0.0
     - +8.23 FF (stage's estimate)
     - 0
     - not routed
     - 3,213 delay cells (256 um2)
     - ``power-1.rst``

   * - eco-2
     - 96d852a with the ECO changes of 375a7c2
     - one ECO round (setup target raised by 30 ps) on a copy of
       release-1.1's routed block, by ``tests/run_eco_round.sh``: E2a
       stopped with DRT-1231 in the router's third pass; E2b, with the
       off-access-point nets routed again, routed clean at its first
       attempt
     - +35.53 (E2b, extracted)
     - 0.0
     - +10.01 FF, +24.12 SS (E2b, extracted)
     - 0
     - E2b: 0 after 10 passes (2,549 in the first)
     - 216 cells changed (42 added, 174 resized), 586 nets routed again
     - ``eco-2.rst``
   * - metal-1
     - 8e37eb7, restarted at placement at 7e942cf; later stages at 24b1868
     - clean clone, empty build: the base with spare cells, no ECO round,
       and its first metal revision (router clean at its first attempt,
       ``frozen`` PASS); views and acceptance pass; sign-off FAIL on
       ``rebuilt`` alone (29 passed, power 93.49 mW)
     - +7.99 (metal revision, flow's extraction)
     - 0.0
     - +9.66 FF, +30.40 SS (metal revision, flow's extraction)
     - 0
     - 0 router violations in the base and the revision
     - 12,731 um2 of cells with 183.7 um2 of spares, 3,458 delay cells,
       96,332 placed cells
     - ``metal-1.rst``
   * - metal-2
     - 5ef6d90, on metal-1's base
     - the metal revision with ``prb_credit`` added to the change list
       (18 changes, 18 spares, 48 nets changed, 83 nets routed); router
       clean at its first attempt (619, 376, 368, 1, 1, 0 violations);
       views' acceptance stopped by the workplace's stop before its FF
       timing, and its build was lost with the machine, so the ``prb_``
       figures were not read
     - +7.99 (flow's extraction)
     - 0.0
     - +9.66 FF, +31.68 SS (flow's extraction)
     - 0
     - 0 router violations
     - as metal-1
     - this table
   * - release-1.2
     - 5ef6d90 and d676060 (part 1), 1824430 (part 2)
     - clean clone, empty build: the base with spare cells (no ECO round),
       its metal revision (router clean at its first attempt, ``frozen``
       PASS, 363 nets rerouted), views and acceptance, the ECO round test
       (211 cells changed, router clean at its first attempt); part 1
       SIGNOFF FAIL on ``rebuilt`` alone; part 2 at 1824430:
       ``make signoff`` and ``--release`` both SIGNOFF PASS (31 passed,
       ``frozen`` among them)
     - +7.99 (sign-off)
     - 0.0
     - +9.66 FF, +16.35 TT, +31.68 SS (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - 12,731 um2 of cells with 183.7 um2 of spares, 3,458 delay cells,
       96,332 placed cells
     - ``release-1.2.rst``
   * - place-950
     - 470935a with the grade's make settings of 8076400
     - 950 MHz grade through placement, LVT synthesis (the 850 MHz grade's
       netlist)
     - -38.1
     - -1,186.3
     - not read
     - n/a
     - n/a
     - 90,214 placed cells, 3.98% SLVT
     - ``place-950.rst``
   * - place-950-slvt
     - as place-950
     - as place-950, with SLVT allowed in synthesis
     - -36.1
     - -307.5
     - +10.7 (ideal clocks)
     - n/a
     - n/a
     - 89,077 placed cells, 18.88% SLVT
     - ``place-950.rst``
   * - cts-950
     - as place-950
     - tree stage on place-950's database
     - -27.0
     - -377.3
     - not read at FF
     - n/a
     - n/a
     - n/a
     - ``place-950.rst``
   * - pull-950
     - 8076400's working tree
     - ``flow/register_pull.tcl`` on place-950's database: 90 registers
       moved, placement's repair again
     - +1.6
     - 0.0
     - not read
     - n/a
     - n/a
     - n/a
     - ``place-950.rst``
   * - drc-1
     - 8076400, on release-1.2's databases
     - the router's own check on the routed block read back: 447 markers,
       all false (an OpenROAD check defect, standalone case); 0 markers
       common to two gcell grids
     - n/a
     - n/a
     - n/a
     - n/a
     - 447 false markers
     - n/a
     - ``drc-1.rst``
   * - ndr-2
     - 8c4e3dd, on release-1.2's databases
     - the metal stage on a copy of release-1.2's base with the clock
       rule at the layer's own spacing on M1 to M3 for the router: no
       clock-rule net rerouted, 116 nets changed against 353
     - n/a
     - n/a
     - n/a
     - n/a
     - router 259, 15, 5, 3, 3, 0
     - as release-1.2
     - ``ndr-2.rst``
   * - metal-3
     - 0f37c9c, on the build of release-1.2's base
     - 850 MHz grade: the ECO stage again (no round; ``7_eco_final`` odb
       and DEF byte for byte release-1.2's, same GDS digest), the metal
       revision with the router's clock-rule set-up, views, acceptance,
       shift simulation and sign-off (29 passed, ``frozen`` PASS with 197
       nets rerouted; FAIL on ``rebuilt`` alone, then with the new views
       ``make signoff-full`` SIGNOFF PASS, 31 passed), and the ECO round
       test (211 cells changed, router 1853 to 0 in six passes)
     - +7.81 (sign-off)
     - 0.0
     - +9.66 FF, +31.68 SS (sign-off)
     - 0
     - 0 router violations; DRC and LVS pass
     - as release-1.2
     - ``ndr-2.rst``
   * - shift-1
     - 8349513 to 6_final, then 60fd3af and 4421eb7; a clean clone with an
       empty build
     - 850 MHz grade from an empty folder: release 1.2's base again (GDS
       digest afce798da5786aa9), its check FAIL in the shift mode on the
       scan enable's hold (-15.34 ps SS, -12.39 ps FF), metal revision 2
       (``eco/metal_2.txt``, 21 spares, router 298 to 0 in six passes),
       its check PASS in both modes, views, acceptance, shift simulation,
       ECO round test and sign-off
     - +7.81 (metal check); scan enable +3336.00
     - 0.0
     - +9.66 FF, +31.68 SS (metal check, both modes); scan enable +27.44
       FF, +60.88 SS
     - 0
     - 0 router violations
     - as release-1.2
     - ``shift-1.rst``
   * - route-950
     - 8c4e3dd and 0f37c9c
     - 950 MHz grade from pull-950's placement: tree with clock
       repeaters, global route, detailed route, first ECO round
     - -24.0 at global route, -33.6 extracted before the ECO round
     - -143.3 at global route
     - +9.5 (global route), +4.1 FF extracted
     - 0
     - 0 router violations
     - n/a
     - ``route-950.rst``

lanes-1 is ``make lanes`` (``tb/run_lanes.sh``), which builds the bench
against copies of the top with ``PROBE_LANES`` set to 2 and 3. Both runs
passed: 2.00 probes per cycle in the collision stream and 0.50 quads per cycle
isotropic at two lanes, 2.91 and 0.50 at three.

place-2 is ``.ci/run`` in a clean checkout of 12923ab, after the functional
scan inputs of chains 0 to 15 were budgeted on clk. Placement met setup at
+0.7 ps and hold at +10.5 ps at SS, and the early sign-off run passed.
