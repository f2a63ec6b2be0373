route-6: whole run of 0bb1420, stopped in detailed routing
==========================================================

``make -k signoff SIGNOFF_FLAGS=--record`` ran at 21:32 in a clean clone of
commit 0bb1420 that sat beside the project's checkout, with an empty build
folder and an empty home folder. The clone was not changed while it ran.
The detailed router was killed by the machine's out-of-memory killer after
57 minutes (exit 137; the kernel log names the router at 30.4 GB resident),
while two ECO runs of this session's eco-1 (about 18 GB) and a short timing
session ran beside it on the same 47 GB. The run made nothing after
detailed routing except the targets that do not need it, and the sign-off
command did not run. The run decided the tree, global-route and run-time
work of this session, which is why it is recorded.

Stage times (``build/flow/logs/times.txt``), with cts-4 and eco-1 beside
it for most of the time:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Notes
   * - synthesis (``synth_lanes4``)
     - 476
     -
   * - scan, floorplan, macros, pins, grid
     - 174
     -
   * - placement
     - 598
     -
   * - chains
     - 153
     - 17 chains stitched
   * - tree
     - 4,391
     - about 33 minutes of it hanging the register files one at a time
       (run cts-4)
   * - global route
     - 6,297
     - pin access 11 min, repair after the first route 2 min and its
       incremental route 9 min, setup repair 18 min, hold repair to 20 ps
       35 min, incremental route of the moved cells and reports 28 min
   * - detailed route
     - 3,425, killed
     - 29,149 violations at 10% of the second pass
   * - four-state check, flow reports, floorplan check
     - about 120
     - ``xcheck: PASS``, ``flow_check: all checks passed``

The global route had no overflow (27.3% of the resources used), and its
last estimate read a worst setup slack of -13.6 ps at SS (TNS -24.8 ps) and
a worst hold slack of +16.1 ps. After the tree, the macros' clock pins read
68.7 ps of slew at SS on the placement estimate (18 pins over 55 ps) and,
once the port registers were balanced, the macros were clocked 30.1 to
67.9 ps after the median register arrival (cts-4).

What changed because of this run: the register files hang on the tree from
one driver (commit 7628ea2, cts-4), the global-route stage repairs hold
only where its estimate misses it (6a155ac), and ``make signoff`` lists the
sign-off command first so that ``make -j 2`` runs it beside the views
(f57b105). Together with the ECO skip of 49f93b3 these take an estimated
hour and a half off a whole run, which is still about five hours, so one
whole run fits in a working session only if it starts at the session's
beginning with nothing else of that size beside it: the detailed router
alone needs about 30 GB of the machine's 47 GB.
