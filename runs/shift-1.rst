Run shift-1: the scan enable timed in the shift mode, and the timing sessions' constraints
==========================================================================================

The 850 MHz grade, built from an empty folder in a clean clone outside the
project's checkout, with an empty build: ``make -j 2 final synth-lanes`` at
8349513, then, with the commits up to 60fd3af pulled into the same clone,
``make -k -j 2 signoff SIGNOFF_FLAGS=--record``, and at 4421eb7, which adds
the revision's Liberty views, ``make signoff-full SIGNOFF_FLAGS=--record``.
The stages through ``6_final`` read none of the files that these commits
change, so their keys are the same at every one of those commits. Threads
as the flow pins them: four a stage, eight for global and detailed routing.

Two faults
----------

No mode timed ``scan_en``. The functional constraints held it at 0 and the
shift constraints at 1, both by case analysis, so the timer traced no path
from it to the SE pins of the 10,491 scan flops or of the 51 clock gates.
``constraints/aniso.shift.sdc`` now leaves it free, with the mode's budget,
4000 ps outside from the mean register arrival, against ``clk`` and, added,
against ``ring_clk``. Against ``clk`` alone, its paths to chain 16's 118
flops were crossings, which the mode bounds by ``set_max_delay`` with no
hold check: ``scripts/scan_enable.tcl`` on the placed database found those
118 SE pins without a hold path, and with both delays none.

The shift sessions of the ECO and metal stages read the functional
constraints. Their recipe set ``FLOW_SDC`` to the shift file ahead of
``FLOW_OPENROAD``, whose own ``env`` then set it back to the functional
file. ``FLOW_OPENROAD_MODE`` (``flow/flow.mk``) now names the mode and its
file in one ``env``, and ``flow/eco_check.tcl`` stops when the file it read
is not its mode's.

The checks, each seen to fail first
-----------------------------------

``make mode-sdc`` on the make files of 8349513 (``tests/run_mode_sdc.sh``
copied into a work tree of that commit):

.. code-block:: text

   mode_sdc: shift session reads constraints/aniso.func.sdc: env FLOW_SDC=constraints/aniso.shift.sdc env FLOW_BUILD=build/flow flow/run_stage.sh eco_check_shift env ECO_MODE=shift ...
   mode_sdc: shift session reads constraints/aniso.func.sdc: env FLOW_SDC=constraints/aniso.shift.sdc env FLOW_BUILD=build/flow flow/run_stage.sh metal_check_shift env ECO_MODE=shift ...
   mode_sdc: sessions that name a mode: 2 func, 2 shift
   mode_sdc: FAIL, 2 sessions read another mode's constraints

and at 60fd3af: ``17 func, 2 shift`` sessions in the 850 MHz grade and
``19 func, 2 shift`` in the 950 MHz grade, PASS.

``scripts/scan_enable.tcl`` on the placed database of this build, at SS on
placement estimates: with the shift constraints of 8349513 (``scan_en`` at
1), FAIL with all 21,084 pin checks untimed, which is also its self-test;
with ``scan_en`` free against ``clk`` only, FAIL with the 118 ``ring_clk``
SE pins untimed for hold; with both delays, PASS, 10,542 of 10,542 SE pins
timed, worst hold +15.24 ps at SS (ideal clocks).

The base
--------

The ECO stage's key changed (it no longer holds the check script and the
shift constraints), so it ran again: its extraction read the same status
as release 1.2's (setup +8.36 ps at SS, hold +7.79 ps at FF, no port
register off), no round ran, and the GDS digest of ``7_eco_final.gds``
with its dates set aside is release 1.2's, ``afce798da5786aa9``
(``scripts/gds_digest.py``). The base is release 1.2's.

Its check, ``make build/flow/reports/eco_check.txt``, now times each mode
with that mode's file (``logs/eco_check_*.log``):

.. code-block:: text

   eco_check: func ss setup 8.358536085495416 ps, hold 30.309088572266774 ps
   eco_check: func tt setup 209.5679185742938 ps, hold 16.3533075969724 ps
   eco_check: func ff setup 296.50881749887503 ps, hold 7.786188360725532 ps
   eco_check: func PASS
   eco_check: shift ss setup 3417.457872245677 ps, hold -15.339784997792094 ps
   eco_check: shift tt setup 4100.912054383343 ps, hold -14.431761341526794 ps
   eco_check: shift ff setup 4479.823179082132 ps, hold -12.393266968224737 ps
   eco_check: shift FAIL, hold ss -15.3 ps, hold tt -14.4 ps, hold ff -12.4 ps

The shift figures are those of the 10 ns clock, which the same check read
as the functional ones since 8076400. The misses are the scan enable's:
``scripts/scan_enable.tcl`` on the base with its extraction found every SE
pin timed, and eight of them below zero, all on flops of the ring node
that the ``scan_en`` port drives itself, beside the pin (the port also
drives the root buffer of the enable's tree; the flow buffers no port that
is under case analysis, and no stage repairs the shift mode):

.. code-block:: text

   scan_enable: ss hold: 10542 of 10542 SE pins timed from scan_en, worst slack -15.34 ps at u_ring.u_node.second_data[7]$_DFF_P_/SE (flop)
   scan_enable: ff hold: 10542 of 10542 SE pins timed from scan_en, worst slack -12.39 ps at u_ring.u_node.second_data[7]$_DFF_P_/SE (flop)

The eight read -12.94 to -15.34 ps at SS and -9.44 to -12.39 ps at FF;
the next, behind the root buffer, +2.98 ps at FF. The clock gates' worst
hold was +109.03 ps at FF. The base's layers are frozen, so its check stays
failing and the metal revision mends the misses; the 850 MHz grade's metal
stage no longer waits for the base's check (its own check in both modes
gates the revision).

Metal revision 2
----------------

``eco/metal_2.txt`` is revision 1's list, in the same order, and ``port
scan_en BUFx2 BUFx2 BUFx4``. ``flow/eco_metal.tcl`` took the same 18
spares for revision 1's changes, then ``spare_c14_BUFx2_0``,
``spare_c14_BUFx2_1`` and ``spare_c21_BUFx4_0`` for the chain, which now
drives the root buffer and the eight flops: 19 changes, 21 spares used,
53 nets changed, 35 nets added for their wires off the access points, 88
nets routed. The router finished at its first attempt with 298, 15, 5, 3,
3 and 0 violations in its passes, at 17.0 GB peak, and no DRT-1231; 0
antenna violations. The stage took 2,316 s beside the ECO round test.

The revision's check, each mode with its own file:

.. code-block:: text

   eco_check: func ss setup 7.809308755213351 ps, hold 31.680519319010614 ps
   eco_check: func tt setup 209.57224844408984 ps, hold 16.353640663879787 ps
   eco_check: func ff setup 296.48450361463574 ps, hold 9.66358937315448 ps
   eco_check: func PASS
   eco_check: shift ss setup 3335.996812126041 ps, hold 31.680519319010614 ps
   eco_check: shift tt setup 4042.4508185310515 ps, hold 16.353640663879787 ps
   eco_check: shift ff setup 4434.043798795528 ps, hold 9.66358937315448 ps
   eco_check: shift PASS

The functional figures are run metal-3's. The scan enable on the revision
(``scripts/scan_enable.tcl``, SS and FF, its extraction):

.. code-block:: text

   scan_enable: 10491 scan flop SE pins, 51 clock gate SE pins, 252 spare scan flops left out
   scan_enable: ss setup: 10542 of 10542 SE pins timed from scan_en, worst slack 3336.00 ps at u_passthru.exit_word[16]$_DFF_P_/SE (flop)
   scan_enable: ss setup: worst clock gate 3584.50 ps at u_passthru.u_exit_gate.u_icg/SE
   scan_enable: ss hold: 10542 of 10542 SE pins timed from scan_en, worst slack 60.88 ps at u_ring.u_node.second_data[9]$_DFF_P_/SE (flop)
   scan_enable: ss hold: worst clock gate 293.26 ps at u_passthru.u_entry_gate.u_icg/SE
   scan_enable: ff setup: 10542 of 10542 SE pins timed from scan_en, worst slack 4434.04 ps at u_passthru.exit_word[5]$_DFF_P_/SE (flop)
   scan_enable: ff setup: worst clock gate 4560.19 ps at u_passthru.u_exit_gate.u_icg/SE
   scan_enable: ff hold: 10542 of 10542 SE pins timed from scan_en, worst slack 27.44 ps at u_ring.u_node.second_data[9]$_DFF_P_/SE (flop)
   scan_enable: ff hold: worst clock gate 150.68 ps at u_passthru.u_entry_gate.u_icg/SE
   scan_enable: PASS, every SE pin is timed from scan_en for setup and hold at ss, ff

The chain added about 40 ps at FF and 76 ps at SS to every enable path.

Views
-----

The LEF came out byte for byte the committed one. The Liberty views
differ from run metal-3's in small amounts (the first differences in the
fourth decimal place of a few tables, and the lumped capacitance of pins
near the rerouted nets), and were committed at 4421eb7. The views'
acceptance read the shift SDC alone with ``check_setup`` clean: no
endpoint is left untimed behind the clock gates now.

Sign-off
--------

The same make ran the project's own checks on the revision: the shift
simulation through all 17 chains (PASS, 210 s), the four-state check
(PASS), the floorplan and scan check, the spare report on the base and the
revision with its self-test (PASS), the SLVT share (2.20% of 95,494
cells), ``make scan-enable-final`` with its self-test (the check failed,
with 42,168 pin checks untimed, when ``scan_en`` was held at 1, and passed
as above), the views' acceptance with its self-tests (PASS; every input
group at FF at least +15.73 ps flat and +14.94 ps on the model, on
``req_``; ``scan_`` +25.06 and +24.52 ps), and the ECO round test on a
copy of the routed base (PASS: 211 cells changed, 584 nets routed again,
router 1853, 92, 77, 8, 8 and 0, round 2,892 s).

Its sign-off run, with the committed Liberty views of run metal-3, failed
``rebuilt`` (1 of 3: the LEF equal, both Liberty views differing) and was
stopped; the new views were committed at 4421eb7, and ``make signoff-full
SIGNOFF_FLAGS=--record`` ran in the same clone at that commit, on the same
build:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  rebuilt      3 of 3 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 110 s
   PASS  structure    6 of 6 items passed, 152 s
   PASS  design       14 of 14 items passed, 178 s
   PASS  bench        16 of 16 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  frozen       8 of 8 items passed, 558 s
   PASS  parasitics   3 of 3 items passed, 657 s
   PASS  electrical   13 of 13 items passed, 658 s
   PASS  slack        36 of 36 items passed, 660 s
   PASS  corners      11 of 11 items passed, 661 s
   PASS  crossings    7 of 7 items passed, 690 s
   PASS  lvs          7 of 7 items passed, 724 s
   PASS  placement    4 of 4 items passed, 749 s
   PASS  grid         7 of 7 items passed, 789 s
   PASS  macros       7 of 7 items passed, 909 s
   PASS  rtl          6 of 6 items passed, 930 s
   PASS  power        4 of 4 items passed, 966 s
   PASS  gatesim      24 of 24 items passed, 1166 s
   PASS  mutants      2 of 2 items passed, 1358 s
   PASS  ir           2 of 2 items passed, 1505 s
   PASS  drc          3 of 3 items passed, 1727 s
   PASS  routing      5 of 5 items passed, 1874 s
   PASS  exceptions   3 of 3 items passed, 2593 s
   PASS  constrained  19 of 19 items passed, 2593 s
   PASS  clocks       16 of 16 items passed, 2593 s
   PASS  sdc          21 of 21 items passed, 2596 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_probes_per_cycle=4 bench_cycles=1297 bench_quads_per_cycle=1 bench_result_latency_max=826 bench_result_latency_mean=241.7 bench_skew_probes_per_cycle=4 synth_cells=85568 die_area_um2=28420 core_area_um2=26952 cell_area_um2=12731 wire_length_um=6.4287e+05 power_mw=93.489 period_ns=1.176 setup_slack_ns=0.007809 hold_slack_ns=0.009664 timed_endpoints=55752 exceptions=13 excepted_endpoints=21192 max_delays_ns=11.176
   SIGNOFF PASS aniso: 29 passed; not applicable: lock, antenna, levels, faults, record

``lock`` was not applicable there, since the clone stood outside the
project's folder, beside no specification lock; ``signoff run
signoff/aniso.toml --only lock`` in the project's checkout at the same
commit passed (3 of 3). ``record`` wrote the figures that
``runs/signoff.csv`` now holds. Against run metal-3's, three moved beyond
2%: ``timed_endpoints`` 45,210 to 55,752, the 10,542 SE pins that the
enable's paths now reach; ``exceptions`` 14 to 13, the case analysis on
``scan_en`` in the shift mode gone; and ``excepted_endpoints`` 108 to
21,192. The last are the enable's paths across clocks: with a delay
against each clock, its paths from the ``ring_clk`` delay to the ``clk``
flops and clock gates, and from the ``clk`` delay to chain 16's flops, are
crossings, which the mode bounds by one shift period with
``set_max_delay`` and takes out of hold. Each SE pin keeps its setup and
hold check against its own clock (``scripts/scan_enable.tcl``). Setup
+7.81 ps and hold +9.66 ps at FF are run metal-3's, and sign-off's worst
setup in the shift mode is the enable's crossing to
``u_passthru.exit_word[16]``, +3.337 ns at SS; its worst hold in that mode
is the functional mode's scan hop, +9.7 ps at FF.

Stage times
-----------

From the empty folder (``logs/times.txt``), with synthesis of the other
lane counts beside the first stages and the ECO round test beside the
metal stage: synthesis 373 s, scan to grid 119 s, placement 496 s,
chains 108 s, tree 2,276 s, global route 3,321 s, detailed route 4,959 s,
fill and GDS 39 s; ECO stage extraction and GDS 277 s; metal stage
2,316 s, its extraction, GDS and checks 829 s (the checks side by side);
views 1,120 s (two at a time; the sum). The tree, global route and
detailed route took longer than release 1.2's 1,399, 2,104 and 2,533 s;
CI (run ci-21, at low priority) shared the cores for 30 minutes of the
detailed route.
