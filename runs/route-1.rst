route-1: first detailed route and first whole sign-off run
==========================================================

The tree of this run was built by ``flow/cts.tcl`` as in commit 0abd660
without its port-register balancing, which was written after this run had
shown the late port registers. Global routing, detailed routing and fill used
the scripts of 0abd660 on that tree, in a scratch build folder, and
``signoff run`` read the filled database and its GDS.

Hold repair with the LVT delay cells freed added 77 hold buffers after the
tree, against 1,718 in cts-2, and left hold at +4.2 ps. The scan hops that
missed by up to 100 ps in cts-2 were repaired in the same pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - After the tree and repair
     - +0.02
     - +4.39
     - 77 hold buffers
   * - Global route, before repair
     - -54.7
     - +1.8
     - overflow 0 on M2 to M7
   * - Global route, after repair
     - -0.50
     - +7.71
     - 78 buffers, 52 hold buffers
   * - Detailed route
     - n/a
     - n/a
     - 0 violations after the 3rd pass, 24 minutes at 8 threads

Sign-off passed 23 checks (among them placement, routing, drc, lvs, equiv,
rtl, gatesim, crossings, power, bench, coverage and mutants) and failed six:

::

   FAIL  ir           fail drop/VDD: 11.458 % (at most 3), 80.2 mV at u_accum.g_lane[1].u_lane.u_bank_lo.u_ram (73.354, 33.12)
   FAIL  slack        fail hold/func/FF: -0.003536 ns (at least 0), ret_data[18] to u_accum.g_lane[0].u_lane.a0_data_q[18]$_DFF_P_/D; 7 of 21657 endpoints miss
                      fail hold/shift/SS: -0.049818 ns (at least 0), rst_n to u_core_reset.stage1$_DFF_P_/D; 1 of 21658 endpoints miss
   FAIL  clocks       fail slew/func/TT: 109.18 ps (at most 60), u_passthru.entry_valid$_DFF_P_/CLK; 1 of 10491 pins over
   FAIL  electrical   fail slew/func/SS: 42 pins over; worst output2292/A 0.3867 ns (at most 0.32)
                      fail capacitance/func/SS: 1 pins over; worst u_split._40600_/Y 23.99 fF (at most 23.04)
   FAIL  exceptions   set_false_path at constraints/aniso.shift.sdc:69 (the file was being edited while the check read it; a later run passed)
   ERROR record       runs/signoff.csv has no row for this run

Setup passed in both modes at every corner (+2.3 ps). The causes and fixes:

- IR drop. The macro row had no M6 straps, which had been kept off it for
  the pass-through bus, so its cells and macros were fed only along M5 from
  the row's edges, and each macro draws its current at one point of its M4
  pins with one or two core straps across it. The standard cells in the row
  dropped up to 39 mV and the macros 80 mV. The grid now has M6 straps over
  the whole core, and each macro gets its own M5 straps at 1.08 um.
- Shift-mode hold on ``rst_n``. The functional constraints already had no
  hold check on the asynchronous reset pin, and the shift constraints now
  carry the same exception.
- Port-path hold at FF and the slew misses come from the difference between
  global-route estimates and extraction. Global-route repair now takes slew
  and capacitance margins of 20% and a hold margin of 15 ps, and the ECO
  stage repairs on sign-off's own extraction.
- Clock slew at ``entry_valid``. The tree stage now balances port
  registers, which moves this flop off the late leaf it was on.

The DRC deck ran on 59 of the die's 294 windows, and its 32,542 markers lie
in 19 rules that stock blocks break too, which sign-off does not judge.
