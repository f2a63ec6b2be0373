route-2: ECO round and whole sign-off on the new power grid
===========================================================

``make final``, ``make eco`` and ``make signoff-full SIGNOFF_FLAGS=--record``
ran on commit f76e77a (the scripts of 7c5cf2d, whose flow stages f76e77a
does not change), from the stitched chains onwards, at 4 threads for the tree
and 8 for routing. The stages took 1,150 s (tree), 2,329 s (global route and
repair), 1,593 s (detailed route), 1,988 s (ECO round with a full reroute) and
27 s (fill and GDS). The sign-off run took 1,810 s at 8 jobs.

The grid now has M6 straps over the macro row and M5 straps at 1.08 um on
each macro. Global routing first left 25 overflows at the pass-through pins
on the west edge with a fifth of M4 to M7 reserved, and none with a tenth.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Tree and repair, placement parasitics
     - -4.1
     - +4.2
     - 74 hold buffers, 8 port registers moved
   * - Global route and repair
     - -9.9
     - +12.2
     - overflow 0, 77 buffers, 35 hold buffers
   * - Extraction after detailed route (ECO stage)
     - -5.3
     - -10.2
     - 0 router violations
   * - Sign-off after the ECO round
     - -9.95
     - +6.8
     - 0 router violations, 106 + 15 buffers added by the ECO

Sign-off passed 26 checks and failed two:

::

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.00995 ns (at least 0), u_accum.g_lane[1].u_lane.a2_use_sum_low_q$_DFF_P_/QN to u_accum.g_lane[1].u_lane.u_bank_hi.u_ram/wdata_in[53]; 4 of 21661 endpoints miss, by 0.02253 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 111.75 ps (at most 60), u_passthru.out_valid$_DFF_P_/CLK; 15 of 10491 pins over
   PASS  ir           2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   figures: ... cell_area_um2=13319 wire_length_um=6.3907e+05 power_mw=95.224 period_ns=1.176 setup_slack_ns=-0.00995 hold_slack_ns=0.006789

The static drop fell from 11.5% (route-1) to 1.86% (13.1 mV) with the M6
straps over the macro row. Slew and capacitance, which missed on 42 and 1
pins in route-1, pass after the ECO round's repair with 30% margins. Hold
passes in both modes at every corner (+6.8 ps at FF). Port skew is 48 ps.

The setup miss is the lane 1 accumulate loop into the bank macro's write
data. Hold repair at global route put three HB4xp67 delay cells on that path
(``hold4239``, ``hold4240``, ``hold4389``, about 0.3 ns together) against
the macro's write-data hold, and extraction then took the last 10 ps.
Repair cannot take delay cells off a path, so the next step is a hold repair
that leaves setup margin on the macro write paths, or an earlier macro clock.

The clock-slew miss follows from the port-register balancing of the tree
stage. For the eight flops that had no on-time leaf behind the same gate
near them, the nearest on-time flop was on ``clknet_5_8_0_clk_regs``, a
level-5 net, so all eight were moved onto it. Their arrivals came within the
port-skew limit, but the net became long and its pins see 112 ps of slew at
TT. The step needs a buffer beside each moved flop.

The deck ran on 59 of the die's 294 windows; its 35,273 markers lie in 19
rules that stock blocks break too, which sign-off does not judge. The shift
simulation (``make scan-sim-final``) passed all 17 chains on the ECO
database in 174 s, the four-state check passed, and the floorplan check
passed on the placed database.
