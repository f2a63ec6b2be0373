route-7: whole run of 5dc569c to the ECO round, stopped there
=============================================================

``make -k -j 2 signoff SIGNOFF_FLAGS=--record`` ran at 03:35 in a clean
clone of commit 5dc569c that sat beside the project's checkout, with an
empty build folder and an empty home folder, and nothing else of size on
the machine. Every stage up to the ECO stage ran from that commit. The ECO
stage's first round then stopped with signal 11 (below); the fix was
committed as 0d1f917, the clone was brought to it with ``git pull``, and
the same make command ran again at 07:42. It kept every saved stage and
ran the ECO stage again, since ``flow/eco.tcl`` had changed.

Stage times (``build/flow/logs/times.txt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - route-6 / route-4
     - Notes
   * - synthesis (``synth_lanes4``)
     - 404
     - 476 / 348
     -
   * - scan, floorplan, macros, pins, grid
     - 169
     - 174 / 172
     -
   * - placement
     - 548
     - 598 / 408
     -
   * - chains
     - 168
     - 153 / 112
     - 17 chains stitched
   * - tree
     - 2,674
     - 4,391 / 2,491
     - the register files on one clock driver (7628ea2)
   * - global route
     - 2,074
     - 6,297 / 4,352
     - hold repaired only where the estimate misses it (6a155ac)
   * - detailed route
     - 7,402
     - killed / 2,965
     - see below
   * - fill and GDS
     - 64
     - n/a / 40
     -
   * - extraction of the routed block
     - 341, again 260
     - n/a
     -
   * - ECO round 1
     - 231 (signal 11); again about 4,560, stopped
     - n/a / 3,464
     - second start stopped by hand at 09:03, in the router's retry after
       DRT-1231 (below)

Global route
------------

No overflow (27.2% of the resources used, 788,874 um of wire). Before its
repairs the estimate read -63.8 ps of setup at SS (TNS -6,652 ps) and
+4.9 ps of hold; after them +11.5 ps of setup and +2.7 ps of hold, at lane
1's ``a0_valid_q`` D at FF.

Detailed route
--------------

The router ended with 0 violations and 0 antenna violations after eight
passes, in 111 minutes (``DRT-0267`` total elapsed 01:51:04, 13 h 36 min of
CPU at 8 threads, 30.9 GB peak). Route-4's router, on a block of the same
size, had the same violation counts pass by pass (28,148, 4,566 and 3,583
after the first three passes, against 27,544, 4,540 and 3,689 here) and
took 40 minutes at 16.0 GB peak. The first pass took 13.8 minutes there and
32.9 here, the second 13.7 and 38.8. The one change between the two runs
that the router reads as a rule is the tree's non-default rule: route-4's
tree was built with ``-apply_ndr none``, and since e00a130 it is built with
``-apply_ndr half``. The global-route database of this run holds 54
non-default rules (``CTS_NDR_0`` to ``CTS_NDR_53``, one for each clock
the builder met) on 114 of its 1,485 clock nets. That the rules, or their
number, cost the router the time and memory is a cause that fits the
figures but has not been tested.

ECO stage
---------

The extraction of the routed block (``eco_extract_0``) read:

::

   eco: status of build/flow/6_final.odb: setup_ss 12.90523243824282
   hold_ss 15.041912160285165
   hold_ff -1.4110379531473427
   port_registers_off 2
   clock_nets_slow 7
   eco_extract: worst clock-pin slew 51.7 ps at u_accum.g_lane[0].u_lane.u_bank_lo.u_ram/rclk, 0 of 10560 pins above 55 ps

The hold miss is lane 1's ``a0_valid_q`` D at FF, the endpoint that global
route had put at +2.7 ps: the estimate was 4.1 ps optimistic there.

The first round moved the two port registers (lane 3's ``a0_valid_q`` and
``u_flags.started_q[81]``, clocked at 366.0 and 366.4 ps, more than 40 ps
after the mean arrival) onto clock buffers of their own and made five
clock drivers stronger, then stopped:

::

   Signal 11 received
    2# est::EstimateParasitics::computeAverageCutResistance(sta::Scene*) in /usr/local/bin/openroad.bin
    3# est::EstimateParasitics::parasiticNodeConnectPins(...)
    4# est::EstimateParasitics::estimateWireParasiticSteiner(sta::Pin const*, sta::Net const*, sta::SpefWriter*) in /usr/local/bin/openroad.bin
   flow: eco_round_1 FAILED after 231 s (exit 139), log build/flow/logs/eco_round_1.log

``est::estimate_parasitic_net`` ran on the nets that the two moves had
changed, before any repair command in the session. A session on the same
block and extraction that called it on one signal net, ``cfg_aniso_en``,
stopped the same way; a second session that ran ``repair_design`` first
estimated that net and a clock net without error. In run eco-1 the first
estimate had come after ``repair_design``, since no tree edit changed a
net's pins there. The round now estimates the nets of the tree edits after
``repair_design`` (0d1f917).

The second start of round 1 (0d1f917) moved the same two port registers
and strengthened the same five clock drivers, which took hold at FF to
-12.1 ps on the estimates. Repair then inserted 95 buffers for slew and 68
hold buffers and ended at +13.2 ps of setup and +10.0 ps of hold:

::

   eco: 159 nets with changed pins given a placement estimate of their wires
   eco: 292 nets with changed pins given a placement estimate of their wires
   eco: round 1, 192 cells added, resized or moved, 2305 neighbours, 3942 nets to route again, 3774 wires taken off

The router's passes left 7,775 and 786 violations (the first two passes,
24 minutes each, 33.5 GB peak), and in the third pass it stopped:

::

   [ERROR DRT-1231] Pin u_accum.g_lane\[1\].u_lane.sum_q\[6\]$_DFF_P_/D does not have access point
   eco: DRT-1231 at u_accum.g_lane\[1\].u_lane.sum_q\[6\]$_DFF_P_, 64 more wires taken off around it, routing again

This is the third DRT-1231 on a pin that no edit of the round touched (an
SE pin twice in run eco-1, a D pin here), so taking the rows around each
change off has not cured it. The retry began with the router's whole-block
pin access again. It could not have ended, been extracted and been signed
off within the session, so the run was stopped at 09:03, 55 minutes into
the round, to free the memory for the sign-off checks below. The ECO
stage, the views and the full sign-off command did not run on this block.

Two of the seven clock nets over 70 ps of sink slew at SS were the clock
ports' own nets (``clk`` at 90.8 ps and ``ring_clk`` at 89.3 ps, set by the
constraints' input transition), which no round can change. They counted
towards ``clock_nets_slow``, so round 1 would have run on every block. The
extraction now counts only nets whose driver round 1 can make stronger.
The extraction step of that script, run by hand on this run's
``6_final.odb`` into a scratch folder, wrote the same timing status with
``port_registers_off 2`` and ``clock_nets_slow 5``: the five nets that
round 1 strengthened, without the two port nets.

Sign-off checks on the routed block before the ECO
--------------------------------------------------

To give the new tree a routed figure from the sign-off command itself,
``signoff run signoff/aniso.toml -j 8 --only clocks,slack,electrical -v``
ran in a second clean clone of 0d1f917 beside the checkout, whose
``build/flow/7_eco_final.odb`` and ``.gds`` were links to this run's
``6_final.odb`` and ``6_final.gds`` (the routed, filled block before any
ECO round). A run with ``--only`` is no sign-off.

The tool's own lines (``electrical`` and ``slack`` failing items, and the
worst passing setup and hold):

::

   FAIL  electrical   11 of 13 items passed, 565 s
           fail slew/func/SS: 1 pins over; worst output2319/A 0.3211 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst output2319/A 0.3211 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 566 s
           pass setup/func/SS: 0.012905 ns (at least 0), u_accum.g_lane[0].u_lane.a0_count_q[2]$_DFF_P_/QN to u_accum.g_lane[0].u_lane.a2_product_q[99]$_DFF_P_/D
           pass hold/func/SS: 0.011447 ns (at least 0), ret_valid[1] to u_accum.g_lane[1].u_lane.a0_valid_q$_SDFF_PN0_/D
           pass hold/func/TT: 0.002368 ns (at least 0), ret_valid[1] to u_accum.g_lane[1].u_lane.a0_valid_q$_SDFF_PN0_/D
           fail hold/func/FF: -0.002171 ns (at least 0), ret_valid[1] to u_accum.g_lane[1].u_lane.a0_valid_q$_SDFF_PN0_/D; 1 of 21657 endpoints miss, by 0.002171 ns in all
           fail hold/shift/FF: -0.002171 ns (at least 0), ret_valid[1] to u_accum.g_lane[1].u_lane.a0_valid_q$_SDFF_PN0_/D; 1 of 21657 endpoints miss, by 0.002171 ns in all

Setup passes at +12.9 ps at SS, as the project's extraction read it. The
one hold miss, -2.2 ps at FF, is the input ``ret_valid[1]`` to lane 1's
``a0_valid_q`` D, the endpoint that the project's extraction put at
-1.4 ps; the ECO round would have repaired it (it had +10.0 ps on its
estimates). The slew miss is at the input of the output buffer
``output2319``, 1.1 ps over the 320 ps limit at SS; the ECO round's
``repair_design`` with 30% margins would have been the next step, and no
figure shows whether it does.

The ``clocks`` check of that run (its single-thread timing sessions at SS
had run for 17 minutes) had not ended when the session stopped. It ran
again, alone, in the same clone the next day (``signoff run
signoff/aniso.toml -j 8 --only clocks``; 2,719 s). Its failing items are
the three pending rows, which nothing fails under any more; every clock
item passed:

::

   FAIL  clocks       16 of 19 items passed, 2719 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row aniso:clocks:port_skew/func/SS/clk: remove the row
           fail pending/slew/func/TT: nothing fails under the pending row aniso:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row aniso:clocks:slew/shift/TT: remove the row

and from its report (``report.json``, items that passed):

::

   port_skew/func/SS/clk  0.040478 ns (at most 0.0588), u_accum.g_lane[3].u_lane.u_flags.started_q[81]$_SDFF_PN0_/CLK at 0.3664, mean 0.326; 0 of 3424 port registers over
   port_skew/func/TT/clk  0.032222 ns (at most 0.0588), u_accum.g_lane[3].u_lane.u_flags.started_q[81]$_SDFF_PN0_/CLK at 0.2692, mean 0.237; 0 of 3424 port registers over
   port_skew/func/FF/clk  0.027965 ns (at most 0.0588), u_accum.g_lane[3].u_lane.u_flags.started_q[81]$_SDFF_PN0_/CLK at 0.2153, mean 0.1874; 0 of 3424 port registers over
   slew/func/TT           31.955 ps (at most 60), u_split.prb_v[62]$_SDFF_PP1_/CLK; 0 of 10491 pins over

The shift-mode items read the same. The pending rows were removed
(commit af327f8). The project's extraction had put the same register at
40.5 ps after a mean of 325.95 ps at SS (a session on this run's
``6_final.odb`` and ``7_eco_0.spef`` with ``clock_latency`` and
``mean_clock_arrival``), equal to sign-off's figure.

Before and after, by class
--------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Before (run)
     - Route-7, routed block before the ECO
   * - 1, hold after the last routing change
     - -23.9 ps at FF after the ECO reroute (route-4); +9.6 ps after the
       ECO rounds on route-4's block (route-5)
     - -2.2 ps at FF on one input path (sign-off, ``--only``); the round
       that would have repaired it stopped in the router (DRT-1231)
   * - 2, clock-pin slew at TT
     - 72.7 ps on 7 pins (route-5)
     - 32.0 ps, 0 of 10,491 pins over 60 (sign-off, ``--only clocks``);
       at most 51.7 ps at SS on the project's extraction
   * - 3, port skew at SS
     - 66.0 ps on 1 of 3,424 port registers (route-5)
     - 40.5 ps at SS, 32.2 ps at TT, 28.0 ps at FF, 0 of 3,424 over 58.8
       (sign-off, ``--only clocks``)
   * - 4, setup at SS with TNS zero
     - +11.6 ps (route-5)
     - +12.9 ps, TNS 0 (sign-off, ``--only``)
