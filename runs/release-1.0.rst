release-1.0: release of commit e2ff31a
======================================

Release 1.0 of ``aniso`` is commit e2ff31a. Its design and flow files are
those of route-8 (3cb5eac); since then the views' headers say that
``make views`` generated them, ``signoff/aniso.toml`` names the committed
LEF and Liberty views under ``[[rebuilt]]``, ``make signoff`` starts the
sign-off command once those views are written, and ``make signoff-release``
was added. The committed views in ``views/`` were written by ``make views``
of 172d435 (the same ``flow/views.tcl`` as e2ff31a) from route-8's final
database.

What ran
--------

- release-1.0: ``make -k -j 2 signoff`` at 15:46 in a clean clone of
  e2ff31a beside the checkout, with an empty build folder and an empty
  home. It ended at 19:17 with exit 0. Then ``make signoff-release``
  (``signoff run signoff/aniso.toml -j 8 --release``) in the same clone,
  from 19:26 to 20:00; it ended SIGNOFF PASS.
- rebuild-1: ``nice -n 19 make -j 2 views`` at 15:46 in a second clean
  clone of e2ff31a with its own empty build and home, beside release-1.0,
  from synthesis to the views (exit 0 at 19:05). Then ``signoff run
  signoff/aniso.toml --only rebuilt`` in that clone.
- Beside them: for 26 minutes, the project's CI (``.ci/run`` in a clean
  clone of e2ff31a with only PATH and an empty home, exit 0), and, for 37
  minutes, ``signoff run signoff/aniso.toml -j 8 --release``
  at nice 10 on route-8's build with the views of 172d435, which ended
  SIGNOFF PASS (30 passed; not applicable: frozen, antenna, levels,
  faults) and showed before the release run that the release bars raise
  nothing beyond the full run.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - release-1.0 (s)
     - rebuild-1 (s, nice 19)
     - route-8 (s)
   * - Synthesis
     - 350
     - 443
     - 435
   * - Scan, floorplan, macros, pins and grid
     - 130
     - 167
     - 220
   * - Placement
     - 504
     - 594
     - 681
   * - Scan chains
     - 160
     - 151
     - 180
   * - Clock tree
     - 1,943
     - 1,904
     - 2,334
   * - Global route and repair
     - 2,076
     - 2,118
     - 2,204
   * - Detailed route
     - 4,006
     - 4,329
     - 3,890
   * - Fill and GDS
     - 44
     - 52
     - 48
   * - ECO stage (extraction, no round), fill, GDS and timing in both modes
     - 507
     - 618
     - 570

release-1.0 reached the ECO database at 18:23, 2 h 37 min after it
started; its views were written by 18:43, and the sign-off command ran
from 18:40 to 19:17 beside the views' acceptance and the simulations:
3 h 32 min in all. The router reported 58 minutes of elapsed time for
its routing, a peak of 15.6 GB and 0 violations left.

Two builds of one commit
------------------------

Each stage's output was compared between release-1.0, rebuild-1 and
route-8 (3cb5eac, whose design and flow files are the same):

.. list-table::
   :header-rows: 1

   * - Output
     - How compared
     - Result
   * - Synthesized netlist, scan, grid, placed, stitched and clock-tree
       databases
     - SHA-256 of the files
     - equal in all three builds
   * - Global-route database
     - SHA-256, guides, stage log without its times
     - the databases differ in 1,062 (route-8 against release-1.0) and
       1,325 (rebuild-1 against release-1.0) of 103.7 million bytes; the
       route guides and the logs are equal
   * - Routed and ECO databases
     - SHA-256
     - differ, as the global-route database does
   * - Final DEF (``7_eco_final.def``) and netlist view (``aniso.v``)
     - SHA-256, ``cmp``
     - equal in all three builds
   * - GDS
     - ``scripts/gds_digest.py``, which sets aside the dates in the 170
       library and structure headers
     - equal in all three builds
   * - ECO extraction status (``7_eco_0.status``)
     - ``diff``
     - equal: setup +18.6 ps at SS, hold +29.8 ps at SS and +1.49 ps at FF
   * - LEF, Liberty at SS and at FF
     - ``cmp`` against ``views/``, and sign-off's ``rebuilt`` check
     - equal byte for byte in all three builds; ``rebuilt`` PASS in
       release-1.0 (3 of 3 items; ``0 entries differ`` in each Liberty
       file) and in rebuild-1
   * - Sign-off figures (``report.json``)
     - every figure, release-1.0 against route-8
     - equal but for the RTL simulation's time (12.1 against 8.7 s)

The views repeat: the Liberty figures of two builds of one commit agree
exactly, within the 1% or 0.5 ps that the ``[[rebuilt]]`` entry allows.

Sign-off (``make signoff``)
---------------------------

The tool's own lines, in the order it printed them:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 5 s
   PASS  size         2 of 2 items passed, 73 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 96 s
   PASS  placement    4 of 4 items passed, 110 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  bench        16 of 16 items passed, 188 s
   PASS  crossings    5 of 5 items passed, 227 s
   PASS  grid         7 of 7 items passed, 233 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 293 s
   PASS  macros       7 of 7 items passed, 364 s
   PASS  lvs          7 of 7 items passed, 577 s
   PASS  rtl          6 of 6 items passed, 720 s
   PASS  parasitics   3 of 3 items passed, 852 s
   PASS  electrical   13 of 13 items passed, 852 s
   PASS  slack        36 of 36 items passed, 856 s
   PASS  corners      11 of 11 items passed, 856 s
   PASS  power        4 of 4 items passed, 927 s
   PASS  gatesim      24 of 24 items passed, 1305 s
   PASS  ir           2 of 2 items passed, 1469 s
   PASS  drc          3 of 3 items passed, 1552 s
   PASS  routing      5 of 5 items passed, 1625 s
   PASS  mutants      2 of 2 items passed, 1714 s
   PASS  exceptions   3 of 3 items passed, 2203 s
   PASS  clocks       16 of 16 items passed, 2203 s
   PASS  constrained  19 of 19 items passed, 2203 s
   PASS  sdc          21 of 21 items passed, 2205 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aniso: 30 passed; not applicable: frozen, antenna, levels, faults

Items of its report:

::

   setup/func/SS  0.018619 ns (at least 0), u_accum.g_lane[0].u_lane.a0_count_q[1]$_DFF_P_/QN to u_accum.g_lane[0].u_lane.a2_product_q[99]$_DFF_P_/D
   hold/func/SS   0.029815 ns (at least 0), u_accum.g_lane[3].u_lane.a2_product_q[28]$_DFF_P_/QN to u_accum.g_lane[3].u_lane.sum_q[62]$_DFF_P_/SI
   hold/func/TT   0.014871 ns (at least 0), u_passthru.entry_valid$_DFF_P_/QN to u_passthru.entry_word[270]$_DFF_P_/SI
   hold/func/FF   0.000191 ns (at least 0), ret_data[40] to u_accum.g_lane[0].u_lane.a0_data_q[40]$_DFF_P_/D
   port_skew/func/SS/clk 0.038414 ns (at most 0.0588), u_accum.g_lane[3].u_lane.u_flags.started_q[81]$_SDFF_PN0_/CLK at 0.3642, mean 0.3258; 0 of 3424 port registers over
   slew/func/TT   32.368 ps (at most 60), u_split.prb_count[3]$_DFF_P_/CLK; 0 of 10491 pins over
   slew/func/SS   0 pins over; worst u_accum._41838_/B 0.2595 ns (at most 0.32)
   drop/VDD       2.0797 % (at most 3), 14.6 mV at clkbuf_macro_95116 (102.816, 133.11)
   drop/VSS       1.5147 % (at most 3), 10.6 mV at u_accum.g_lane[1].u_lane.u_bank_lo.u_ram (73.354, 32.736)
   total          93.71 mW on the run test=isotropic, mode func, corner TT
   rebuilt        views/aniso.lef equals build/flow/views/aniso.lef
   rebuilt        views/aniso_ss.lib: 0 entries differ from build/flow/views/aniso_ss.lib
   rebuilt        views/aniso_ff.lib: 0 entries differ from build/flow/views/aniso_ff.lib

``record`` compared 21 figures with ``runs/signoff.csv`` (route-8's) and
passed. Beside the command, ``make signoff`` ran the project's own checks,
which passed: the shift simulation through all 17 chains of the ECO
database (``scan_shift: PASS, 17 chains shifted in 400 s``), the
four-state check (``xcheck: PASS in 34 s``), the SLVT share
(``slvt_share: PASS, SLVT is 0.88% of 88801 cells (limit 25%)``) and the
floorplan and scan check (``flow_check: all checks passed``).

The views' acceptance
---------------------

``scripts/accept_views.sh --self-test`` (``make accept-views``), from the
run's log:

::

   accept: views in build/flow/views, layout build/flow/7_eco_final.def, tolerance 8.0 ps
   accept: PASS lef: size, pins, sides, layers and obstructions match 7_eco_final.def
   accept: PASS sdc func: reads alone and constrains every port
   accept: PASS sdc shift: reads alone and constrains every port
   accept: PASS liberty ss: every port's setup and hold slack within 8.0 ps of the flat block
   accept: PASS liberty ff: every port's setup and hold slack within 8.0 ps of the flat block
   accept: self-test: aniso_ss.lib less one setup arc, 999 arcs before, 998 after
   accept: PASS self-test liberty: the model less one arc fails
   accept: PASS self-test sdc: the constraints less one output delay fail
   accept: PASS self-test lef: the abstract less its M7 obstruction fails
   accept: PASS

Its port-group tables at SS and FF are those of route-8, line for line
(the logs ``lef.log``, ``sdc_func.log``, ``sdc_shift.log``, ``top_ss.log``
and ``top_ff.log`` are equal but for times), and the integration guide
gives them. The thinnest group is the same:

::

   top: group  ports  check count       flat      model difference largest port
   top: ret_   input  hold    336       0.44      -0.86      -1.30        -2.66
   top: every port within 8.0 ps of the flat block at FF

Release bars (``make signoff-release``)
---------------------------------------

``make signoff-release`` ran ``signoff run signoff/aniso.toml -j 8
--release --out build/signoff/release`` in the same clone from 19:26 to
20:00, on the build that ``make signoff`` had left, with ``signoff/pending``
empty and no ``tb/pending``. Its report (``report.json``) gives verdict
PASS with ``release`` true and no check left out. The tool's own lines:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    6 of 6 items passed, 84 s
   PASS  placement    4 of 4 items passed, 95 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  crossings    5 of 5 items passed, 150 s
   PASS  bench        16 of 16 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  rtl          6 of 6 items passed, 408 s
   PASS  macros       7 of 7 items passed, 408 s
   PASS  lvs          7 of 7 items passed, 437 s
   PASS  parasitics   3 of 3 items passed, 616 s
   PASS  electrical   13 of 13 items passed, 617 s
   PASS  slack        36 of 36 items passed, 620 s
   PASS  corners      11 of 11 items passed, 620 s
   PASS  power        4 of 4 items passed, 1104 s
   PASS  gatesim      24 of 24 items passed, 1143 s
   PASS  mutants      2 of 2 items passed, 1297 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  routing      5 of 5 items passed, 1424 s
   PASS  ir           2 of 2 items passed, 1541 s
   PASS  exceptions   3 of 3 items passed, 1981 s
   PASS  clocks       16 of 16 items passed, 1981 s
   PASS  constrained  19 of 19 items passed, 1982 s
   PASS  sdc          21 of 21 items passed, 1984 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS aniso: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures line equals the full run's. After both runs the clone's only
change against e2ff31a was ``doc/images/aniso_routed.png``, which ``make
signoff`` draws again (the committed picture is now this run's).

What was not run or not judged
------------------------------

The sign-off command found nothing to judge in ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna
rules), ``levels`` (the block is flat) and ``faults`` (no ``[[fault]]``
is listed). Its DRC deck ran on 59 of the die's 294 windows, and the
35,341 markers in the 19 rules that stock blocks break too were not
judged, as its notes say. Power, IR drop and the arcs that pass through
the register files rest on their typical-only view and are estimates.
Hold at FF passes by 0.19 ps on the ``ret_`` inputs, with no margin for
a flat top (see the README's open items).
