cts-4: macro clock drivers and far sinks on trunk nets
=====================================================

These runs took the stitched chains of run route-6 (``3_1_chains.odb`` of
commit 0bb1420, built in route-6's clean clone) and ran the tree stage at 4
threads in folders of their own, beside route-6 and other runs on the same
15 cores, so their stage times are upper bounds. Each ran a working copy of
``flow/cts.tcl`` at a step of its development; C5 is the committed one.
They judge the tree on placement and global-route estimates only; none of them was routed in detail.

Why: route-6's tree stage (the tree of 0bb1420) took 4,391 s, of which
about 33 minutes went to hanging the nine register files one at a time
(four candidate nets each, a whole-block parasitic estimate and timing
update of about 50 s for each candidate). And once the port registers had
been balanced, its macros were clocked 30 to 68 ps after the median
register arrival at SS, although each had been judged within 23 ps of it
when it was hung: the later macros and the port buffers loaded the same
trunk net, ``clknet_1_1_0_clk_regs``, on which eight of the nine hung.

The figures are at SS on the placement estimate of each run's
``4_cts_tree.odb`` (after the port registers were balanced), read by one
script in a fresh session: the median register arrival was 350.8 ps in
every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro hanging
     - Time to hang
     - Macro offset from the median
     - Mean offset
     - Worst clock-pin slew
   * - route-6
     - one at a time, each macro's buffer (BUFx8, the leaf driver's size)
       on the net of four that came nearest the median
     - about 33 min
     - +30.1 to +67.9 ps
     - 45.7 ps
     - 68.9 ps at a macro ``rclk``, 18 pins over 55 ps
   * - C1
     - all nine together, one candidate level a round, against the median
       measured in the same round
     - 4 min
     - -29.7 to -23.6 ps (7), +41.3 and +50.9 ps
     - 31.2 ps
     - 67.0 ps at a macro ``wclk``, 18 pins over 55 ps
   * - C2
     - as C1, with a BUFx12 for each macro; a refinement that moved every
       macro more than 10 ps off one level at a time, all at once, was
       tried and moved each one back (eight buffers moved onto
       ``clknet_1_1_0_clk_regs`` slowed every flop below it and read 46 to
       52 ps early)
     - 4 min (plus 4 for the refinement)
     - -37.6 to -30.8 ps (7), +32.3 and +41.7 ps
     - 35.1 ps
     - 49.8 ps at a macro ``wclk``, none over 55 ps
   * - C3
     - a BUFx12 beside each macro, all nine driven by one BUFx12 at their
       centroid, whose input tries the nets from the nearest leaf upward
       until the macros read early
     - 10 min (every net up to the clock port was tried; the committed
       script stops at the first early one, four trials here)
     - -12.2 to -5.7 ps
     - 8.3 ps
     - 139.4 ps at ``u_passthru.entry_valid`` CLK, the only pin over 55 ps

C3's macro driver took ``clknet_0_clk_regs``: a mean macro arrival of
341.6 ps against a median of 348.0 ps at hanging, against 389.1 ps on
``clknet_1_1_0_clk_regs`` one level down. Before repair, C3's block read a
worst setup slack of -69.6 ps (TNS -10,470 ps) and route-6's -68.6 ps (TNS
-10,310 ps), both at ``u_split.exponent1``; hold at SS read -76.6 and
-91.0 ps.

C3 showed a slew miss that route-6 had hidden. The builder hung the
pass-through's ``entry_valid`` flop, at x = 5 um on the west edge, straight
on the level-4 net ``clknet_4_8__leaf_clk_regs``, whose BUFx12 and seven
leaf buffers sit at x = 97 to 135 um. The far-sink split of commit e00a130
looked only at nets with no buffer loads, so it passed this net over. In
route-6 the flop was clocked 44 ps after the mean, so port balancing gave it
a buffer of its own, which hid the long wire; in C3 it was within 25 ps of
the mean and kept the wire (100.1 ps on the global-route estimate, 139.4 ps
on placement). The split now keeps the driver and every load that is not a
register as fixed points and splits off groups of registers alone.

C4 split those nets too, and also split clock gates off leaves of the
``clk`` tree where they shared a net with buffers (three gates): the block
then read -89.1 ps of setup before repair (TNS -16,202 ps) against C3's
-69.6 ps, since a buffer in front of a gate moves every register behind it.
Its stage ran 61 minutes beside two other runs and ended at -0.70 ps of
setup and +9.5 ps of hold at SS on the placement estimate (route-6: -2.80
and +13.2 ps), with no clock pin over 55 ps (worst 48.8 ps; route-6 68.9
ps). C5, the committed script, holds clock gates in place: it split 27
groups (C3's 26 and ``entry_valid``), its macros read 341.6 ps mean against
a median of 348.0 ps at hanging, 3.6 to 10.5 ps early each, its block read
-69.6 ps of setup before repair (TNS -10,470 ps), and the worst clock pin
read 53.7 ps on the global-route estimate and 49.3 ps on placement, none
over 55 ps. C5 was stopped after that point, in the repairs, to free the
cores for the ECO runs; the repairs are the same as route-6's and C4's.

.. list-table::
   :header-rows: 1

   * - Run
     - Far-sink split
     - Setup before repair (ps)
     - Worst clock-pin slew, placement / global-route estimate (ps)
   * - route-6
     - leaf nets only
     - -68.6 (TNS -10,310)
     - 68.9 / 72.4
   * - C3
     - leaf nets only
     - -69.6 (TNS -10,470)
     - 139.4 / 100.1 (``entry_valid``)
   * - C4
     - every clock net, gates included
     - -89.1 (TNS -16,202)
     - 49.3 / 55.9
   * - C5
     - every clock net, gates held
     - -69.6 (TNS -10,470)
     - 49.3 / 53.7
