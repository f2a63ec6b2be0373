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
     - SHA-256, guides (``cmp``), stage log without its times (``diff``)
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
exactly, where the ``[[rebuilt]]`` check allows 1% or 0.5 ps.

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

``scripts/accept_views.sh --self-test`` (``make accept-views``), its
lines from the run's log; of the self-tests only the verdict lines are
kept (the spoiled views' own tables are in ``build/flow/accept/``):

::

   accept: views in build/flow/views, layout build/flow/7_eco_final.def, tolerance 8.0 ps
   accept: running lef
     lef: size 206.388 x 137.700 um
     lef: 1948 pins in the abstract, 1948 in the layout
     lef: edge   layer prefix  pins
     lef: core   M9    VDD        1
     lef: core   M9    VSS        1
     lef: east   M4    l1_      273
     lef: east   M4    ring_     28
     lef: east   M4    scan_     17
     lef: north  M5    clk        1
     lef: north  M5    req_     342
     lef: north  M5    res_     270
     lef: north  M5    rst_n      1
     lef: south  M5    prb_     357
     lef: south  M5    ret_     336
     lef: west   M4    l1_      273
     lef: west   M4    ring_     30
     lef: west   M4    scan_     18
     lef: the layout routes on M1 M2 M3 M4 M5 M6 M7 M8 M9
     lef: obstructions over the whole outline on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 SLVTN SLVTP
     lef: abstract matches the layout
   accept: PASS lef: size, pins, sides, layers and obstructions match 7_eco_final.def
   accept: running sdc_func
     sdc: read aniso.func.sdc
     sdc: every port has a delay (1944 ports)
     sdc: clocks clk ring_clk
     sdc: check_setup clean, every port constrained in func
   accept: PASS sdc func: reads alone and constrains every port
   accept: running sdc_shift
     sdc: read aniso.shift.sdc
     sdc: every port has a delay (1944 ports)
     sdc: clocks clk ring_clk
     sdc: 11936 endpoints and register pins untimed by OpenSTA behind clock gates held open by scan_en
     sdc: check_setup clean, every port constrained in shift
   accept: PASS sdc shift: reads alone and constrains every port
   accept: running flat_ss
     flat: read aniso.v, aniso_ss.spef and aniso.func.sdc
     flat: clk budgets count from u_front.u_queue.head_request[151]$_DFF_P_/CLK, late 350.43 ps, early 302.00 ps
     flat: ring_clk budgets count from u_ring.u_node.first_data[7]$_DFF_P_/CLK, late 166.51 ps, early 145.05 ps
     flat: wrote the slack of every port
   accept: running top_ss
     top: 53 ports in top_ss.v
     top: read aniso_ss.lib
     top: group  ports  check count       flat      model difference largest port
     top: l1_    input  hold    273      89.67      89.43      -0.24        +2.05
     top: l1_    input  setup   273      44.68      45.91      +1.23        +2.84
     top: l1_    output hold    273      83.48      86.67      +3.19        +4.99
     top: l1_    output setup   273     337.95     337.62      -0.33        -2.30
     top: prb_   input  hold      1      30.48      28.26      -2.22        -2.22
     top: prb_   input  setup     1     303.90     308.53      +4.63        +4.63
     top: prb_   output hold    356     118.48     121.55      +3.07        +4.83
     top: prb_   output setup   356     290.57     290.57      +0.00        -2.04
     top: req_   input  hold    341      33.55      30.96      -2.59        -2.59
     top: req_   input  setup   341     108.20     111.05      +2.85        +2.86
     top: req_   output hold      1     137.06     141.24      +4.18        +4.18
     top: req_   output setup     1     342.98     341.59      -1.39        -1.39
     top: res_   input  hold      1      73.01      72.01      -1.00        -1.00
     top: res_   input  setup     1     195.57     198.41      +2.84        +2.84
     top: res_   output hold    269      84.34      87.52      +3.18        +4.80
     top: res_   output setup   269     392.89     393.73      +0.84        -2.01
     top: ret_   input  hold    336      37.92      38.47      +0.55        -2.30
     top: ret_   input  setup   336     336.63     339.47      +2.84        +2.85
     top: ring_  input  hold     29      52.64      52.00      -0.64        -0.65
     top: ring_  input  setup    29    5794.72    5796.98      +2.26        +2.27
     top: ring_  output hold     28     145.75     148.41      +2.66        +2.69
     top: ring_  output setup    28    5675.51    5674.90      -0.61        -0.61
     top: scan_  input  hold     17      35.35      35.40      +0.05        +0.86
     top: scan_  input  setup    17     382.45     385.29      +2.84        +2.85
     top: scan_  output hold     17      84.72      87.92      +3.20        +5.20
     top: scan_  output setup    17     478.34     476.07      -2.27        -2.35
     top: every port within 8.0 ps of the flat block at SS
   accept: PASS liberty ss: every port's setup and hold slack within 8.0 ps of the flat block
   accept: running flat_ff
     flat: read aniso.v, aniso_ff.spef and aniso.func.sdc
     flat: clk budgets count from u_front.u_queue.head_request[151]$_DFF_P_/CLK, late 200.35 ps, early 173.84 ps
     flat: ring_clk budgets count from u_ring.u_node.first_data[7]$_DFF_P_/CLK, late 94.30 ps, early 82.28 ps
     flat: wrote the slack of every port
   accept: running top_ff
     top: 53 ports in top_ff.v
     top: read aniso_ff.lib
     top: group  ports  check count       flat      model difference largest port
     top: l1_    input  hold    273      30.65      29.29      -1.36        -2.94
     top: l1_    input  setup   273     277.59     277.50      -0.09        +2.41
     top: l1_    output hold    273      36.85      39.33      +2.48        +3.74
     top: l1_    output setup   273     424.21     422.88      -1.33        -2.85
     top: prb_   input  hold      1      12.51       9.67      -2.84        -2.84
     top: prb_   input  setup     1     478.52     482.21      +3.69        +3.69
     top: prb_   output hold    356      54.88      57.18      +2.30        +3.56
     top: prb_   output setup   356     481.83     480.81      -1.02        -2.60
     top: req_   input  hold    341       9.86       7.12      -2.74        -2.74
     top: req_   input  setup   341     332.71     335.12      +2.41        +2.42
     top: req_   output hold      1      69.33      72.31      +2.98        +2.98
     top: req_   output setup     1     470.49     468.38      -2.11        -2.11
     top: res_   input  hold      1      30.17      27.57      -2.60        -2.60
     top: res_   input  setup     1     382.77     385.20      +2.43        +2.43
     top: res_   output hold    269      37.31      39.76      +2.45        +3.51
     top: res_   output setup   269     504.05     502.54      -1.51        -2.59
     top: ret_   input  hold    336       0.44      -0.86      -1.30        -2.66
     top: ret_   input  setup   336     496.71     499.12      +2.41        +3.66
     top: ring_  input  hold     29      18.59      16.96      -1.63        -1.72
     top: ring_  input  setup    29    5876.67    5878.97      +2.30        +2.32
     top: ring_  output hold     28      72.79      75.14      +2.35        +2.38
     top: ring_  output setup    28    5824.12    5822.53      -1.59        -1.69
     top: scan_  input  hold     17      10.84       9.61      -1.23        -1.66
     top: scan_  input  setup    17     531.87     534.29      +2.42        +2.43
     top: scan_  output hold     17      37.82      40.21      +2.39        +3.81
     top: scan_  output setup    17     567.71     564.87      -2.84        -2.84
     top: every port within 8.0 ps of the flat block at FF
   accept: PASS liberty ff: every port's setup and hold slack within 8.0 ps of the flat block
   accept: self-test: aniso_ss.lib less one setup arc, 999 arcs before, 998 after
   accept: running self_test_lib
   accept: PASS self-test liberty: the model less one arc fails
   accept: running self_test_sdc
   accept: PASS self-test sdc: the constraints less one output delay fail
   accept: running self_test_lef
   accept: PASS self-test lef: the abstract less its M7 obstruction fails
   accept: summary
   accept: PASS

The acceptance's ten step logs (``lef``, ``sdc_func``, ``sdc_shift``,
``flat_ss``, ``flat_ff``, ``top_ss``, ``top_ff`` and the three
self-tests) equal route-8's, lines with times set aside, and the integration guide gives the port-group tables. The
thinnest group is the ``ret_`` inputs' hold at FF: +0.44 ps flat, -0.86 ps
on the model.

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
