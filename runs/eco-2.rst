eco-2: a round on release 1.1's routed block, and the cause of DRT-1231
=======================================================================

Release 1.1 met every target before any ECO round, so its ECO stage only
extracted and timed the block, and no round had run since route-7. These
runs make the stage run one on release 1.1's filled, routed block
(``6_final.odb`` of run release-1.1), copied into a work folder of its
own, with ``tests/run_eco_round.sh``: ``flow/eco.sh`` with
``ECO_SETUP_RAISE=30`` and ``ECO_ROUNDS=1``, so that setup is judged
against +30 ps and repaired to +40 ps, at 6 threads beside another flow run
of 8 threads. Each run used a copy of the checkout taken when it started
(commit 96d852a with the changes then in progress, this record's among
them). The extraction before the round read +15.02 ps of setup at SS,
+31.55 ps of hold at SS and +7.65 ps at FF, no slew or capacitance
violation and no port register off, the figures of release 1.1's own ECO
stage.

E2a: the router stops
---------------------

The first run had the retry loop taken out of ``flow/eco.tcl`` and kept
the rest of the round as it was, with the nets of every cell within 1 um
of a changed cell routed again. The round strengthened four trunk drivers
(``clknet_1_0_0_clk`` at 135.8 ps of sink slew, up to
``clkbuf_macro_root_95117_net`` at 79.1 ps), inserted 35 buffers for slew
and 6 hold buffers, resized 182 cells for setup (147 of them to SLVT) and
ended its repairs at +36.54 ps of setup and +10.01 ps of hold on its
estimates:

::

   eco: round 1, 216 cells added, resized or moved, 2853 neighbours, 4569 nets to route again, 4527 wires taken off

The router's pin access took 9 minutes, its first two passes 11.6 and
10.8 minutes with 8,628 and 1,222 violations, and three minutes into the
third pass it stopped:

::

   [ERROR DRT-1231] Pin u_split.count1\[2\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 378 eco: detailed route of round 1 stopped: DRT-1231

No edit of the round touched that flop or its net. The test's check of
the run's folder failed, as it must on a stopped round:

::

   eco round: FAIL: round 1 ended with exit status 1
   eco round: FAIL: the router stopped: [ERROR DRT-1231] Pin u_split.count1\[2\]$_DFF_P_/D does not have access point
   eco round: FAIL: the router started 1 times and completed 0 times, not once
   eco round: FAIL

Cause
-----

In the passes after the first, the router takes a routed net's pins from
the ends of its wires and vias that lie on a pin's shape inside the
worker, and it stops with DRT-1231 when none of that pin's access points
lies inside the same worker (OpenROAD's detailed router,
``FlexDRWorker::initNet_term_helper``).
Worker edges fall on the gcell grid (570 nm here), seven gcells apart,
at an offset of 0 in the first pass, -2 gcells in the second and -5 in the
third.

The D, SE and SI pins of the SDFH flops have an M2 shape, so the router
can run a wire along the pin. A script that decodes every wire of
release 1.1's routed block and checks the wire ends and vias on each pin
against the access points that the router stored in the database found 35
pins with a wire end away from every access point, all of them SDFH D, SE
or SI pins, and none elsewhere among the 335,704 cell pins that wires
reach.
Each end lies exactly on a gcell line, 3 or 9 nm from the pin's nearest
access point, which lies across the line, and every line is one that the
second pass (17 ends, gcell index 5 modulo 7) or the third (18 ends, index
2 modulo 7) uses as a worker edge. The stop of E2a is one of them:

::

   u_split.count1\[2\]$_DFF_P_ D: wire end at (100.890, 94.923) um, gcell line 177 (2 modulo 7),
   nearest access point at 100.899 um

Every access point stored for that pin lies east of the line, so a worker
whose box ends on the line holds the end and no access point, and the
third pass uses the line as an edge. The third pass took
3.5 minutes in E2b against 11 for each of the first two, so it routes
part of the block only, and whether a given end stops the router depends
on where the round's changes and violations fall. 33 of the 35
ends were still in place when E2a's router started, since only two of
their nets were among the nets routed again. The earlier stops fit the
same pattern: all four were at SDFH D, SE or SI pins (an SI pin in
route-5, SE pins twice in eco-1, lane 1's ``sum_q[6]`` D in route-7), and
the three whose pass is recorded came in the third pass. Release 1.1's
block, routed separately, has such an end on that same ``sum_q[6]`` D pin.
Taking the rows around each change off, as eco-1 and route-7 did, leaves
the ends that lie elsewhere.

Fix
---

Before the wires come off, the round now decodes every net that it keeps
and routes again each one that has a wire end or via on a pin away from
that pin's access points, as stored by the last router run. On release
1.1's block that is the 35 nets above, found in about 90 s. The nets of the
cells around each change are no longer routed again, since that rule was
made for this stop and did not prevent it, and the retry loop is gone: a
router stop fails the round and saves the block as it went into the
router (``7_eco_<round>_unrouted.odb``).

E2b: the round with the fix
---------------------------

The second run used the script with the fix (the checkout's
``flow/eco.tcl`` differs from it in one comment only). Its repairs gave
E2a's counts at every step. The check added the 35 nets, and with the rows
around each change no longer taken off, the round routed 586 nets again
instead of 4,569:

::

   eco: net u_split.source_count\[2\] meets u_split.count1\[2\]$_DFF_P_/D at M2 (100890 94923) away from the pin's access points
   eco: round 1, 216 cells added, resized or moved, 35 nets off their access points, 586 nets to route again, 544 wires taken off
   eco: round 1, 42 cells added, 174 resized, 0 moved, 0 removed

The router ran once and ended clean in its tenth pass, 38.8 minutes after
a pin access of 9.7 minutes, at 17.9 GB peak:

::

   [INFO DRT-0199]   Number of violations = 2549.
   [INFO DRT-0199]   Number of violations = 676.
   [INFO DRT-0199]   Number of violations = 606.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 03:11:40, elapsed time = 00:38:49, memory = 17020.20 (MB), peak = 17920.51 (MB)
   eco: 0 antenna violations

and the test's report:

::

   eco round: round 1 ran in 3516 s
   eco round: 216 cells changed (42 added, 174 resized, 0 moved; 0 removed)
   eco round: 586 nets routed again (35 of them for wire ends off their pins' access points), 544 wires taken off
   eco round: router violations by pass: 2549 676 606 84 44 44 9 8 8 0
   eco round: router pin access 00:09:39, detail routing 00:38:49
   eco round: setup_ss 15.02 ps before the round, 35.53 ps after it (extracted)
   eco round: hold_ss 31.55 ps before the round, 24.12 ps after it (extracted)
   eco round: hold_ff 7.65 ps before the round, 10.01 ps after it (extracted)
   eco round: PASS

The extraction after the round found no slew or capacitance violation, no
port register off and no slow clock net. Setup came out at +35.5 ps, above
the raised target of +30 ps and below the +40 ps of the repair, against
+36.5 ps on the round's own estimates. Hold at FF rose from +7.65 to
+10.01 ps, and hold at SS fell from +31.55 to +24.12 ps.

The access points that E2b's router stored are the same as the ones of
release 1.1's route for all 782 master pins that the block used before,
and only the SLVT BUFx12, new in the block, adds any. The preferred access
point changed on one pin of an unchanged cell. The router made 17 of the
35 ends again, on the same pins and at the same points, so the block that
E2b saved has 17 such ends, which a second round would route again.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Cells changed
     - Nets routed again
     - Router violations by pass
     - Round time
   * - Release 1.1's routed block, extracted
     - +15.02
     - +31.55
     - +7.65
     - n/a
     - n/a
     - n/a
     - n/a
   * - E2a, round 1 with the rows around each change
     - not extracted
     - not extracted
     - not extracted
     - 216
     - 4,569
     - 8,628, 1,222, stopped (DRT-1231)
     - 2,517 s to the stop
   * - E2b, round 1 with the fix, extracted
     - +35.53
     - +24.12
     - +10.01
     - 216
     - 586
     - 2,549, 676, 606, 84, 44, 44, 9, 8, 8, 0
     - 3,516 s

What was not run
----------------

Neither run filled the block, wrote its GDS, ran the stage's timing check
in both modes or the sign-off command, and neither ran a second round.
The round's figures above are the project's own extraction, not
sign-off's. Both runs raised the setup target by 30 ps only. The check
matches a wire end against the access points of the pin's master in any
placement, since the database does not tell which set belongs to which
cell. A wire end that the router itself leaves on a worker line during a
run, and meets again in a later pass of the same run, is not covered by
the check, and it was not seen here. E2b changed two things at once, the
check and the end of the rows around each change, and no run separates
their effects on the router's violations and on hold.
