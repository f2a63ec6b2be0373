route-8: whole run of 3cb5eac from an empty build
=================================================

``make -k -j 2 signoff SIGNOFF_FLAGS=--record`` ran at 10:59 in a clean
clone of 3cb5eac beside the checkout, with an empty build folder and an
empty home. For its first 50 minutes the project's CI (``.ci/run`` in
another clean clone) ran beside it; nothing else ran after that. It is the
first whole run with one clock rule in the tree (run ndr-1), a hold margin
of 10 ps and a slew margin of 35% at global route, and the ECO stage that
starts a round on slew or capacitance violations and on port registers
more than 50 ps from the mean.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Route-7
   * - Synthesis
     - 435
     - 404
   * - Scan, floorplan, macros, pins and grid
     - 220
     - 169
   * - Placement
     - 681
     - 548
   * - Scan chains
     - 180
     - 168
   * - Clock tree
     - 2,334
     - 2,674
   * - Global route and repair
     - 2,204
     - 2,074
   * - Detailed route
     - 3,890
     - 7,402
   * - Fill and GDS
     - 48
     - 64
   * - ECO stage (extraction, no round), fill, GDS and timing in both modes
     - 570
     - n/a

The stages to the ECO database took 3 h 1 min (10,842 s, with the
reports). The router's pin access took 9 minutes and its passes 16.8,
16.9, and then fewer minutes each, 53.5 minutes in all, with a peak of
16.0 GB (route-7: 111 minutes, 30.9 GB). Its passes left 27,778, 4,696,
3,762, 184, 13 and 0 violations, and the check found no antenna
violation.

Repair
------

The tree stage repaired setup on placement estimates to -0.8 ps and hold
to +9.8 ps, from 10,242 endpoints under its 15 ps margin (30 of them
padded with an HB4xp67 after the first pass); the final database holds
8,575 HB delay cells among 100,240 placed cells besides fill and taps. Global
routing had no overflow (27.2% of the resources used). Its repair started
from -63.8 ps of setup and +4.9 ps of hold at FF on the global-route
estimate, fixed 158 slew and 3 capacitance violations (129 buffers, 102
cells resized), and ended at +13.4 ps of setup and +9.7 ps of hold with
43 hold buffers:

::

   [INFO RSZ-0034] Found 158 slew violations.
   [INFO RSZ-0046] Found 45 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 43 hold buffers.
   grt: padded 0 hold endpoints with HB4xp67_ASAP7_75t_L, left 0 short of setup

ECO stage
---------

The extraction of the routed block needed no round:

::

   setup_ss 18.618551145266338
   hold_ss 29.81478952612804
   hold_ff 1.494568357962578
   slew_over 0
   capacitance_over 0
   port_registers_off 0
   clock_nets_slow 4
   eco: 7_eco_0 needs no round 1
   eco_extract: worst clock-pin slew 51.7 ps at u_accum.g_lane[0].u_lane.u_bank_lo.u_ram/rclk, 0 of 10560 pins above 55 ps

The worst hold endpoint at FF, lane 0's ``a0_data_q[40]`` D, read +9.7 ps
or more on the global-route estimate and +1.5 ps extracted, a shift of
about -8 ps, inside the range measured on route-7 (see the plan's table).
The stage's own timing of the ECO database at every corner:

::

   eco_check: func ss setup 18.618551145266338 ps, hold 29.81478952612804 ps
   eco_check: func tt setup 194.40071774567969 ps, hold 14.870826792190428 ps
   eco_check: func ff setup 277.10822525506273 ps, hold 1.494568357962578 ps
   eco_check: func 0 pins over their slew limit, 0 over their capacitance limit
   eco_check: func PASS
   eco_check: shift ss setup 5430.603522427191 ps, hold 37.598590907350626 ps
   eco_check: shift tt setup 5583.34756206591 ps, hold 20.955154278468058 ps
   eco_check: shift ff setup 5666.421554195722 ps, hold 11.795703303008054 ps
   eco_check: shift PASS

Sign-off
--------

The sign-off run (``signoff run signoff/aniso.toml -j 8 --record``, from
``make signoff``) started at 13:55 on the ECO database beside the views,
their acceptance and the shift and four-state simulations, and ended at
14:41. The tool's own lines:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  structure    6 of 6 items passed, 104 s
   PASS  bench        16 of 16 items passed, 147 s
   PASS  placement    4 of 4 items passed, 156 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  crossings    5 of 5 items passed, 230 s
   PASS  equiv        6 of 6 items passed, 520 s
   PASS  lvs          7 of 7 items passed, 531 s
   PASS  rtl          6 of 6 items passed, 640 s
   PASS  parasitics   3 of 3 items passed, 689 s
   PASS  electrical   13 of 13 items passed, 690 s
   PASS  slack        36 of 36 items passed, 694 s
   PASS  corners      11 of 11 items passed, 695 s
   PASS  power        4 of 4 items passed, 909 s
   PASS  gatesim      24 of 24 items passed, 1110 s
   PASS  macros       7 of 7 items passed, 1121 s
   PASS  drc          3 of 3 items passed, 1374 s
   PASS  ir           2 of 2 items passed, 1457 s
   PASS  mutants      2 of 2 items passed, 1515 s
   PASS  routing      5 of 5 items passed, 1760 s
   PASS  exceptions   3 of 3 items passed, 2255 s
   PASS  clocks       16 of 16 items passed, 2256 s
   PASS  constrained  19 of 19 items passed, 2256 s
   PASS  sdc          21 of 21 items passed, 2258 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aniso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of its report (``report.json``):

::

   setup/func/SS  0.018619 ns (at least 0), u_accum.g_lane[0].u_lane.a0_count_q[1]$_DFF_P_/QN to u_accum.g_lane[0].u_lane.a2_product_q[99]$_DFF_P_/D
   hold/func/SS   0.029815 ns (at least 0), u_accum.g_lane[3].u_lane.a2_product_q[28]$_DFF_P_/QN to u_accum.g_lane[3].u_lane.sum_q[62]$_DFF_P_/SI
   hold/func/TT   0.014871 ns (at least 0), u_passthru.entry_valid$_DFF_P_/QN to u_passthru.entry_word[270]$_DFF_P_/SI
   hold/func/FF   0.000191 ns (at least 0), ret_data[40] to u_accum.g_lane[0].u_lane.a0_data_q[40]$_DFF_P_/D
   port_skew/func/SS/clk  0.038414 ns (at most 0.0588), u_accum.g_lane[3].u_lane.u_flags.started_q[81]$_SDFF_PN0_/CLK at 0.3642, mean 0.3258; 0 of 3424 port registers over
   slew/func/TT   32.368 ps (at most 60), u_split.prb_count[3]$_DFF_P_/CLK; 0 of 10491 pins over
   slew/func/SS   0 pins over; worst u_accum._41838_/B 0.2595 ns (at most 0.32)
   drop/VDD       2.0797 % (at most 3), 14.6 mV at clkbuf_macro_95116 (102.816, 133.11)
   drop/VSS       1.5147 % (at most 3), 10.6 mV at u_accum.g_lane[1].u_lane.u_bank_lo.u_ram (73.354, 32.736)
   total          93.71 mW on the run test=isotropic, mode func, corner TT

The shift-mode items read the same as the functional ones. Beside it,
``make signoff`` ran the project's own checks, which passed: the shift
simulation through all 17 chains of the ECO database (``scan_shift: PASS,
17 chains shifted in 305 s``), the four-state check (``xcheck: PASS``),
the SLVT share (0.88% of 88,801 placed cells), the floorplan and scan check
(``flow_check: all checks passed``), and the views' acceptance
(``accept: PASS``, each check seen to fail on a spoiled view). The sign-off
figures went to ``runs/signoff.csv`` and the picture of the ECO database to
``doc/images/aniso_routed.png``.

The hold margin at FF is thin: +0.19 ps on the input path from
``ret_data[40]`` to lane 0's ``a0_data_q[40]`` D, which the project's
extraction read at +1.5 ps and the global-route estimate at +9.7 ps or
more. Sign-off reads hold 0.8 to 1.3 ps worse than the project's
extraction on these input paths (route-7: -2.2 against -1.4 ps), and a
block timed inside a flat top reads hold a few ps worse than alone.

The views' acceptance at FF, from its log:

::

   top: ret_   input  hold    336       0.44      -0.86      -1.30        -2.66
   top: every port within 8.0 ps of the flat block at FF

The flat block with the specification's driver reads +0.44 ps on the
``ret_`` inputs, and the Liberty model -0.86 ps, within the acceptance's
tolerance; the acceptance judges the model against the flat block, not the
sign of the slack, so it passed. The integration guide tells the top owner
that these ports have no hold margin.

A global route of this run's ``5_1_grt.odb`` in a session of its own,
against the flow's extraction of the routed block, shows where that margin
went. Of the 24 endpoints under 10 ps of hold at FF on the extraction, 21
start at an input port, nearly all of them ``ret_data`` bits into lane 0's
``a0_data_q``. Over the endpoints within 30 ps on that route, the shift
to the extraction was -7.9 ps at the 1st percentile for the 586 paths
from input ports, and -5.9 ps for the 5,725 paths from registers; the
worst endpoint moved from +14.2 to +1.5 ps (-12.7 ps). A larger hold
margin on the paths from input ports is the next step; it has not been
tried.

Before and after, by class
--------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Route-4 (a247422)
     - Route-5 (ECO rounds on route-4's block)
     - Route-8 (3cb5eac)
   * - 1, hold after the last routing change, worst of SS, TT and FF
     - -23.9 ps at FF on one scan hop
     - +9.6 ps at FF
     - +0.19 ps at FF on one input path, no ECO round needed
   * - 2, clock-pin slew at TT (limit 60 ps)
     - 67.6 ps on 7 pins
     - 72.7 ps on 7 pins
     - 32.4 ps, 0 of 10,491 pins over
   * - 3, port skew at SS (limit 58.8 ps)
     - 70.6 ps, 2 of 3,424 port registers over
     - 66.0 ps, 1 over
     - 38.4 ps, 0 over (30.2 at TT, 26.0 at FF)
   * - 4, setup at SS with TNS zero
     - +12.2 ps
     - +11.6 ps
     - +18.6 ps, TNS 0
   * - Slew at SS (limit 320 ps)
     - passed
     - passed
     - 259.5 ps worst
   * - Detailed route time and memory
     - 49 minutes, 16 GB
     - n/a
     - 65 minutes with pin access, 16.0 GB (route-7: 123 minutes, 30.9 GB)
   * - Verdict
     - SIGNOFF FAIL (slack, clocks)
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS, lock PASS, 3 of 3 goals

What was not run or not judged: the sign-off command judged no
``[[rebuilt]]`` view (none is listed yet, since no second build of one
commit has been compared), and its DRC deck ran on 59 of the die's 294
windows with 35,341 markers in the 19 rules that stock blocks break too
left unjudged, as its notes say. Power and IR drop rest on the register
files' typical-only view and are estimates.
