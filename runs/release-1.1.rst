release-1.1: release of commit 1789876
======================================

Release 1.1 of ``aniso`` is commit 1789876. Its design and flow files are
those of c8552cb (the flow of route-9 with the global-route stage's setup
pass of trial grt-1); 1789876 adds the Liberty views and ``runs/signoff.csv``
that run release-1.1 made from them, the routed picture of that run, and
``tb/pending`` without the rows ``aniso:rebuilt`` and ``aniso:record``. The
LEF is unchanged from release 1.0.

What ran
--------

- release-1.1, part 1: ``make -k -j 2 signoff SIGNOFF_FLAGS=--record`` at
  07:22 in a clean clone of c8552cb beside the checkout, with an empty
  build folder and an empty home. It reached the ECO database at 10:28
  (3 h 06 min), the views at 10:42, and the sign-off run ended at 11:20
  (3 h 58 min in all) with SIGNOFF FAIL: 28 passed; failed ``record`` (the
  pending row ``aniso:record``, under which nothing failed once
  ``--record`` wrote the record); open ``rebuilt`` (the committed Liberty
  views were release 1.0's). The shift simulation, the four-state check,
  the floorplan and scan check and the views' acceptance passed in the
  same make.
- release-1.1, part 2: the same clone, fast-forwarded to 1789876, whose
  changes are none of the flow stages' inputs, so that no stage ran again
  (each stage's key, the hash of its inputs, was unchanged): ``make -k -j 2
  signoff`` at 11:32, which ran the shift and four-state simulations and
  the whole sign-off run again, and at 11:33, beside it,
  ``signoff run signoff/aniso.toml -j 8 --release --out
  build/signoff/release``, the command of ``make signoff-release``.
  Both ended at 12:15. ``make signoff`` ended with exit 0 and SIGNOFF PASS
  (30 passed, among them ``lock``, ``rebuilt`` and ``record``, and 4 of 4
  goals; not applicable: ``frozen``, ``antenna``, ``levels`` and
  ``faults``); the shift simulation passed all 17 chains again, the
  four-state check passed, and the views' acceptance ran again and passed
  with its self-tests. The release run ended SIGNOFF PASS (30 passed, the
  same four not applicable), with exit 0.
- Beside them, in folders of their own: trials gates-1 and trim-1
  (``runs/power-1.rst``) and measurements on route-9's databases, which
  shared the cores with part 1's tree and global-route stages.

Part 2 did not start from an empty build: the release commit's build is
part 1's, made from the same flow files at c8552cb.

Sign-off
--------

The tool's own lines for part 2 (``make signoff``; the clone's ``build/``
was a link to the folder that the first line names):

.. code-block:: text

   signoff 1.6d: aniso (block, asap7); logs in /var/cache/aniso-r10/signoff/full
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 76 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  structure    6 of 6 items passed, 113 s
   PASS  placement    4 of 4 items passed, 114 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  bench        16 of 16 items passed, 211 s
   PASS  coverage     3 of 3 items passed, 238 s
   PASS  crossings    5 of 5 items passed, 252 s
   PASS  equiv        6 of 6 items passed, 269 s
   PASS  lvs          7 of 7 items passed, 651 s
   PASS  macros       7 of 7 items passed, 837 s
   PASS  rtl          6 of 6 items passed, 847 s
   PASS  electrical   13 of 13 items passed, 892 s
   PASS  parasitics   3 of 3 items passed, 898 s
   PASS  slack        36 of 36 items passed, 904 s
   PASS  corners      11 of 11 items passed, 905 s
   PASS  power        4 of 4 items passed, 1219 s
   PASS  gatesim      24 of 24 items passed, 1314 s
   PASS  drc          3 of 3 items passed, 1669 s
   PASS  ir           2 of 2 items passed, 1772 s
   PASS  mutants      2 of 2 items passed, 1784 s
   PASS  routing      5 of 5 items passed, 1943 s
   PASS  exceptions   3 of 3 items passed, 2488 s
   PASS  constrained  19 of 19 items passed, 2489 s
   PASS  clocks       16 of 16 items passed, 2489 s
   PASS  sdc          21 of 21 items passed, 2492 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aniso: 30 passed; not applicable: frozen, antenna, levels, faults

and for the release run:

.. code-block:: text

   signoff 1.6d: aniso (block, asap7); logs in /var/cache/aniso-r10/signoff/release
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    6 of 6 items passed, 97 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  bench        16 of 16 items passed, 158 s
   PASS  placement    4 of 4 items passed, 183 s
   PASS  grid         7 of 7 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 242 s
   PASS  crossings    5 of 5 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  macros       7 of 7 items passed, 652 s
   PASS  lvs          7 of 7 items passed, 672 s
   PASS  rtl          6 of 6 items passed, 753 s
   PASS  electrical   13 of 13 items passed, 900 s
   PASS  parasitics   3 of 3 items passed, 903 s
   PASS  slack        36 of 36 items passed, 906 s
   PASS  corners      11 of 11 items passed, 906 s
   PASS  power        4 of 4 items passed, 1098 s
   PASS  gatesim      24 of 24 items passed, 1205 s
   PASS  drc          3 of 3 items passed, 1687 s
   PASS  mutants      2 of 2 items passed, 1790 s
   PASS  ir           2 of 2 items passed, 1802 s
   PASS  routing      5 of 5 items passed, 1972 s
   PASS  exceptions   3 of 3 items passed, 2455 s
   PASS  clocks       16 of 16 items passed, 2455 s
   PASS  constrained  19 of 19 items passed, 2456 s
   PASS  sdc          21 of 21 items passed, 2459 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aniso: 30 passed; not applicable: frozen, antenna, levels, faults

Both runs printed the same figures as part 1, which ``--record`` wrote to
``runs/signoff.csv``: cell area 12,548.1 um2, wire 640,152 um,
power 93.442 mW (TT, ``test=isotropic``), setup +15.02 ps at SS, hold
+6.11 ps (FF, ``scan_in[0]`` to lane 0's ``a0_data_q[26]`` SI), 45,210
timed endpoints. By corner, functional mode: setup +15.02 ps (SS), hold
+31.38, +16.43 and +6.11 ps at SS, TT and FF (the shift mode the same
hold). Clock-pin slew 40.4 ps at TT (limit 60), port skew 39.6 ps at SS
(limit 58.8), IR drop 2.02% on VDD and 1.51% on VSS (limit 3%), goals 4
of 4 (``power_mw`` 93.442 against at most 93.7).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - release-1.1 (s)
     - release-1.0 (s)
   * - Synthesis
     - 348
     - 350
   * - Scan, floorplan, macros, pins and grid
     - 144
     - 130
   * - Placement
     - 543
     - 504
   * - Scan chains
     - 168
     - 160
   * - Clock tree
     - 1,714
     - 1,943
   * - Global route and repair
     - 3,567
     - 2,076
   * - Detailed route
     - 4,407
     - 4,006
   * - Fill and GDS
     - 40
     - 44
   * - ECO stage (extraction, no round), fill, GDS and timing in both modes
     - 641
     - 507

The times are each stage's own (``logs/times.txt``); the ECO stage's two
timing runs go side by side, so its row is their sum, not its length.

The global-route stage took 59 minutes, against route-9's 47 (the same
stage but for its setup pass), while the trials ran beside it. Its hold
repair added 1,317 and 438 delay cells, as in route-9, and its setup pass
took setup from the estimate's -12.0 ps to +9.78 ps, with hold at +8.23 ps
at FF. Detailed routing ended with 0 violations after 28,295, 4,901 and
4,051 in its first three passes, at 15.6 GB. The extraction of the routed
block read setup +15.02 ps at SS, hold +31.55 ps at SS and +7.65 ps at FF,
no pin over its slew or capacitance limit and no port register more than
50 ps from the mean, so the ECO stage ran no round (route-9 needed one for
setup at -10.05 ps).

Views' acceptance
-----------------

``scripts/accept_views.sh`` in part 1 passed every check, and each
self-test failed as it should. The Liberty model at FF against the flat
block (``accept/top_ff.log``), worst slack of each port group in ps:

.. code-block:: text

   top: group  ports  check count       flat      model difference largest port
   top: l1_    input  hold    273      25.43      23.97      -1.46        -3.18
   top: prb_   input  hold      1      14.30      11.20      -3.10        -3.10
   top: req_   input  hold    341      17.28      15.66      -1.62        -2.98
   top: res_   input  hold      1      34.91      32.12      -2.79        -2.79
   top: ret_   input  hold    336      15.82      14.38      -1.44        -3.11
   top: ring_  input  hold     29      19.34      18.10      -1.24        -1.34
   top: scan_  input  hold     17       5.95       4.64      -1.31        -1.59
   top: every port within 8.0 ps of the flat block at FF

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (e2ff31a)
     - Release 1.1 (1789876)
     - Target
   * - HB delay cells, final database
     - 8,575 (875 um2)
     - 3,465 (354 um2)
     - at most 4,000: met
   * - Driving only scan inputs
     - 5,842
     - 611
     -
   * - On register paths
     - 1,256
     - 1,113
     -
   * - On input-port paths
     - 1,477
     - 1,741
     -
   * - Placed cells, fill and taps aside (with the 9 macros)
     - 100,240
     - 95,143
     - at most 97,000: met
   * - Cell area
     - 13,068 um2
     - 12,548 um2
     -
   * - Power, TT, isotropic
     - 93.71 mW
     - 93.44 mW
     - at most 93.7: met
   * - Delay cells' own power (share of the total)
     - 1.121 mW (1.20%)
     - 0.724 mW (0.78%)
     - at most 0.561 mW: missed
   * - Hold at FF, flat / model: ``ret_``
     - +0.44 / -0.86 ps
     - +15.82 / +14.38 ps
     - +5 / +3: met
   * - ``req_``
     - +9.86 / +7.12
     - +17.28 / +15.66
     - met
   * - ``prb_``
     - +12.51 / +9.67
     - +14.30 / +11.20
     - met
   * - ``res_``
     - +30.17 / +27.57
     - +34.91 / +32.12
     - met
   * - ``l1_``
     - +30.65 / +29.29
     - +25.43 / +23.97
     - met
   * - ``ring_``
     - +18.59 / +16.96
     - +19.34 / +18.10
     - met
   * - ``scan_``
     - +10.84 / +9.61
     - +5.95 / +4.64
     - met
   * - Hold in sign-off, SS / TT / FF
     - +29.8 / +14.9 / +0.19 ps
     - +31.4 / +16.4 / +6.1 ps
     - not negative: met
   * - Setup in sign-off, SS
     - +18.6 ps, TNS 0
     - +15.0 ps, TNS 0
     - not negative: met
   * - Tree and global-route stages
     - 1,943 s and 2,076 s
     - 1,714 s and 3,567 s
     -

The delay cells by class and their power come from ``scripts/hold_classes.tcl``
on each release's ECO database with its extraction and the power by
instance of its sign-off run (release 1.0: run hold-1). The halving of the
delay cells' power is missed after three attempts (``runs/power-1.rst``)
and stays in ``tb/pending`` as the project's own row; the ``scan_in`` group
has the least hold margin at FF, 5.95 ps flat, down from 10.84 ps.
