route-4: the whole flow from an empty build, in one run
=======================================================

``make -k signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
a247422 with an empty build folder and an empty home folder, at 4 threads
for synthesis, placement and the tree and 8 for routing and the ECO round.
The clone was not changed while it ran. ``make signoff`` made the shift
simulation, the four-state check, the floorplan check, the views and the
picture first, and ran the sign-off command last.

The stages took 348 s (synthesis), 580 s (scan to placement), 112 s
(chains), 2,491 s (tree), 4,352 s (global route and repair), 2,965 s
(detailed route), 40 s (fill and GDS), 3,464 s (ECO round) and 41 s (fill
and GDS after it); about 4 h 10 min to the ECO database, with other
OpenROAD sessions beside it for part of the time. The views took 402 s and
the sign-off run about 25 minutes more at 8 jobs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Tree and repair, placement parasitics
     - +7.9
     - +8.7
     - 33 port registers given a clock buffer of their own
   * - Global route and repair
     - +3.3
     - +11.7
     - overflow 0
   * - Extraction after detailed route (ECO stage)
     - +10.1
     - +0.2
     - 0 router violations, 0 antenna violations
   * - Extraction after the ECO round's reroute
     - +8.6
     - -23.9 (FF)
     - 199 cells added, resized or moved; 0 antenna violations
   * - Sign-off
     - see below
     - -23.9 (FF)
     - one endpoint

What the ECO round did, from its log: the pass-through's ``entry_valid``
(310.5 ps against a mean of 362.3 ps) got one more clock buffer; 13 clock
drivers were made stronger for sink slew above 70 ps at SS (lane 0's A2
leaf ``clknet_4_15_0`` went from 79.2 to 76.4 ps with an SLVT BUFx12, five
macro clock nets from about 71 to 55 ps with a BUFx12); after the reroute
one setup endpoint under 10 ps got one SLVT swap, and one net at 310.3 ps
of load slew (``net2309``) got an SLVT driver (271.1 ps).

The reroute took one scan hop from +0.2 ps to -23.9 ps of hold at FF:
``u_split.output_slot[2]`` QN to ``u_accum.g_lane[1].u_lane.u_flags.slot_active[24]``
SI, a chain hop between two units. The round repairs hold before the
reroute and has no hold step after it. The round's last report also
printed a worst setup slack of -419 ps on one endpoint outside the three
path groups it lists; sign-off's setup items all passed, and that endpoint
was not traced in this run.

Sign-off's verdict and the checks, as the tool printed them, but for the
``lock`` line, which named a folder outside the repository and is given
here in short:

::

   N/A   lock         (no locked copy to compare, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 67 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  bench        16 of 16 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  rtl          6 of 6 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 472 s
   PASS  macros       7 of 7 items passed, 1040 s
   PASS  gatesim      24 of 24 items passed, 1074 s
   PASS  parasitics   3 of 3 items passed, 1102 s
   PASS  electrical   13 of 13 items passed, 1103 s
   FAIL  slack        30 of 36 items passed, 1108 s
           fail hold/func/SS: -0.002933 ns (at least 0), u_split.output_slot[2]$_DFF_P_/QN to u_accum.g_lane[1].u_lane.u_flags.slot_active[24]$_SDFF_PN0_/SI; 1 of 21657 endpoints miss, by 0.002933 ns in all
           fail hold/func/TT: -0.016436 ns (at least 0), u_split.output_slot[2]$_DFF_P_/QN to u_accum.g_lane[1].u_lane.u_flags.slot_active[24]$_SDFF_PN0_/SI; 1 of 21657 endpoints miss, by 0.01644 ns in all
           fail hold/func/FF: -0.023916 ns (at least 0), u_split.output_slot[2]$_DFF_P_/QN to u_accum.g_lane[1].u_lane.u_flags.slot_active[24]$_SDFF_PN0_/SI; 1 of 21657 endpoints miss, by 0.02392 ns in all
           fail hold/shift/SS: -0.002933 ns (at least 0), u_split.output_slot[2]$_DFF_P_/QN to u_accum.g_lane[1].u_lane.u_flags.slot_active[24]$_SDFF_PN0_/SI; 1 of 21657 endpoints miss, by 0.002933 ns in all
           fail hold/shift/TT: -0.016436 ns (at least 0), u_split.output_slot[2]$_DFF_P_/QN to u_accum.g_lane[1].u_lane.u_flags.slot_active[24]$_SDFF_PN0_/SI; 1 of 21657 endpoints miss, by 0.01644 ns in all
           fail hold/shift/FF: -0.023916 ns (at least 0), u_split.output_slot[2]$_DFF_P_/QN to u_accum.g_lane[1].u_lane.u_flags.slot_active[24]$_SDFF_PN0_/SI; 1 of 21657 endpoints miss, by 0.02392 ns in all
   PASS  corners      11 of 11 items passed, 1109 s
   PASS  drc          3 of 3 items passed, 1145 s
   PASS  crossings    5 of 5 items passed, 1258 s
   PASS  power        4 of 4 items passed, 1397 s
   PASS  ir           2 of 2 items passed, 2764 s
   PASS  exceptions   3 of 3 items passed, 3078 s
   FAIL  clocks       12 of 16 items passed, 3078 s
           fail port_skew/func/SS/clk: 0.070604 ns (at most 0.0588), u_accum.g_lane[2].u_lane.u_flags.slot_done[85]$_SDFF_PN0_/CLK at 0.4198, mean 0.3492; 2 of 3424 port registers over
           fail slew/func/TT: 67.628 ps (at most 60), u_accum.g_lane[0].u_lane.a2_slot_q[4]$_DFF_P_/CLK; 7 of 10491 pins over
           fail port_skew/func/TT/clk: 0.059284 ns (at most 0.0588), u_accum.g_lane[2].u_lane.u_flags.slot_done[85]$_SDFF_PN0_/CLK at 0.3137, mean 0.2544; 1 of 3424 port registers over
           fail slew/shift/TT: 67.628 ps (at most 60), u_accum.g_lane[0].u_lane.a2_slot_q[4]$_DFF_P_/CLK; 7 of 10491 pins over
   PASS  constrained  19 of 19 items passed, 3078 s
   PASS  sdc          21 of 21 items passed, 3081 s
   PASS  routing      5 of 5 items passed, 3201 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL aniso (not signed off): 25 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures that the run recorded are in ``runs/signoff.csv``: setup slack
+12.2 ps, hold slack -23.9 ps, 95.4 mW, 13,369 um2 of cells. Static IR drop
was 1.87% (13.1 mV) on VDD. The project's own checks in the same run passed:
the shift simulation on the ECO database (17 of 17 chains), the four-state
check (32 s), the floorplan check and the SLVT share (1.16% of 88,813 placed
cells, placement database). The views (LEF, netlist, SDC, Liberty and SPEF
at SS and at FF, each corner in a session of its own) and the picture
``doc/images/aniso_routed.png`` came from this run.
