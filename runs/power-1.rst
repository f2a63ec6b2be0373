power-1: three attempts at halving the delay cells' own power
=============================================================

Release 1.1's target is to halve the power of the HB delay cells that hold
repair adds, measured as in run hold-1: sign-off's power report by instance
(TT, ``test=isotropic``) summed over the delay cells of the final database.
Release 1.0 had 8,575 of them, at 1.121 mW, so the target is 0.561 mW. Three
attempts, each from a different cause, missed it. The first is the flow of
release 1.1; the other two were trials, judged at the tree and at global
route, and are not in that flow. What is kept of their code is in
``runs/trials/``: gates-1 as a patch to ``flow/cts.tcl`` of commit c8552cb,
and trim-1's driver script. The procedure that trim-1 added to
``flow/corners.tcl`` (``trim_hold_cells``) is not kept, so trim-1 can't be
run again from this repository.

Attempt 1: scan order on the tree's leaves and hold margins by class
--------------------------------------------------------------------

Runs route-9 and release-1.1 (``runs/route-9.rst``,
``runs/release-1.1.rst``). The scan chains are ordered on the tree's
leaves, and each class of path is repaired to a margin from its own
measured shift (the plan's Hold and Scan sections). The delay cells of
release-1.1's final database, with their power (``scripts/hold_classes.tcl``
with that run's extraction and power report):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
   * - Driving only scan inputs
     - 5,842, 0.444 mW
     - 611, 0.066 mW
   * - Register paths
     - 1,256, 0.188 mW
     - 1,113, 0.146 mW
   * - Input-port paths
     - 1,477, 0.489 mW
     - 1,741, 0.513 mW
   * - All
     - 8,575, 1.121 mW
     - 3,465, 0.724 mW

The scan class fell by 85%, but it toggles little in the functional
workload. The input-port class carries the port data's activity, and it
grew: in release 1.0 the tree stage repaired those paths on placement
estimates, and in release 1.1 the global-route stage repairs them to the
port margin of 20 ps, which the input groups' hold at FF needs (each
group ended at +5.95 ps flat or more, against +0.44 ps for ``ret_`` in
release 1.0). By port, on route-9's database: ``l1_in_data`` 512 cells
(0.237 mW, two on each bit), ``ret_data`` 491 (0.122 mW), ``req_u`` 236
(0.064 mW), ``req_v`` 163 (0.041 mW), the rest 339 (0.048 mW).

Why the input paths need the delay: the input budgets count from the
mean register arrival, with a minimum input delay of 0, and the registers
that capture ``l1_in_data`` (behind the pass-through's entry gate) and
lane 0's ``ret_data`` (behind its ``u_a0_gate``) are clocked late at FF.
On route-9's extraction (``7_eco.spef``) the mean arrival at FF was
187.3 ps; the 272 entry registers read 202 to 204 ps and lane 0's 83
``a0_data_q`` registers 200.7 ps on their mean (at SS 332 to 334 and
329.2 ps, against a mean of 324.0 ps). The entry gate hangs on
``clkbuf_leaf_13_clk``, which the tree builder slowed with a dummy load
(``clkload1``, an INVx6) and which reaches the gate at the block's west
edge over about 100 um of wire from ``clkbuf_1_0_0_clk``: 71.6 ps at FF
for that one stage. With the 5% derates, the global-route stage's first
estimate in release-1.1 read the worst ``l1_in_data`` paths at -43.9 ps of
hold at FF before any delay cell on them, so with the 20 ps margin such a
bit needs about 64 ps, which two HB4xp67 give.

Attempt 2 (trial gates-1): clock the input-capture gates earlier
----------------------------------------------------------------

At the tree stage, after the port registers are balanced on the global
route, each clock gate with at least eight input-capture registers whose
mean FF arrival was more than 5 ps after the mean got a BUFx4 of its own
beside it, hung on its own net or one of the three above it, whichever
brought the median register closest to 10 ps before the mean at SS
(``hang_buffers``, as for the port registers). It ran on route-9's stitched
chains (``3_1_chains.odb``) with the tree stage of ``runs/trials/gates-1_cts.patch``, four
threads.

Three gates qualified: the entry gate (272 registers, 13.1 ps late at FF),
lane 0's ``u_a0_gate`` (83, 10.4 ps) and lane 3's (83, 5.1 ps). The entry
gate went onto ``clknet_1_0_0_clk`` (its median register at 360.3 ps at SS
on the tree's global-route estimate, target 355.5 ps), lane 3's onto
``clknet_leaf_9_clk`` (350.7 ps), and lane 0's stayed on its own net behind
the new buffer (362.7 ps), later than before, since the version that ran
had no step that puts a gate back when no candidate clocks it earlier.
The tree stage's hold repair then took 538 delay cells (route-9: 537).

At the global-route stage's first estimate the input paths read worse, not
better: ``l1_in_data[7]`` to ``entry_word[7]`` -65.15 ps against -43.87 ps
in release-1.1's run of the same stage, and hold TNS -70.7 ns against
-32.6 ns. The new buffer at the gate, at the west edge, takes the long wire
from ``clkbuf_1_0_0_clk`` on its input, so the gate's clock moved later at
FF on the global-route estimate, although the tree's estimate at SS had
read it 5 ps from its target. The run was stopped before the hold repair.
Missed: it raises the need for delay on the inputs.

Attempt 3 (trial trim-1): trim the delay cells that repair made too long
------------------------------------------------------------------------

Hold repair adds whole HB4xp67 cells, so a path that needs a little more
than one cell's delay gets two, and route-9's ``l1_in_data`` paths ended
27 to 88 ps above zero at FF. At the global-route stage, after the hold
repair, each delay cell, most slack first, was taken out when the worst
hold path through it kept its class's margin without it (20 ps from an
input port, 10 ps otherwise), and else swapped for the smallest HB cell
that kept it; then the block was routed again and the hold repair run once
more for what fell below its margin, followed by the stage's setup pass.
``remove_buffers`` stops with EST-0104 (inconsistent parasitics state) on
placement and global-route parasitics alike, so the trim removes cells in
the database and works on placement estimates, in rounds with a new
estimate each (3 rounds). It ran from route-9's global-route database
(``runs/trials/trim-1_trial.tcl``, four threads).

The trim removed 379 cells (376 of the register class) and swapped 2,014
(1,344 to HB1xp67, 212 to HB2xp67, 458 to HB3xp67); the new global route
read setup at -13.55 ps and hold at -2.81 ps, the repair added 127 cells
back, and the stage ended at +10.11 ps of setup and +8.23 ps of hold on its
estimate. A fresh global route of the result (``hold_classes.tcl``) gave
3,213 delay cells (256 um2) against route-9's 3,465 (354 um2): 614 scan,
808 register and 1,791 input-port cells (route-9: 611, 1,113, 1,741). The
input-port cells, which carry the activity, did not fall: the placement
estimates read the input paths low (run hold-1), so the trim kept all 512
cells of ``l1_in_data``, 308 of them as HB4xp67 and 203 as HB3xp67, and
``ret_data`` went from 491 to 524 cells after the repair.

No power report was made on the trial; a projection from release-1.1's
power by instance: the removed cells drew 0.069 mW there, and the swapped
ones 0.353 mW. Even if all of a swapped cell's power scaled with its
internal energy in the Liberty tables (HB1xp67, HB2xp67 and HB3xp67 at
about 61%, 73% and 85% of HB4xp67's), the swaps would save at most
0.096 mW, and the 127 new cells (50 more on input paths) add about
0.025 mW: 0.584 mW at best, above the target of 0.561 mW. Missed.

What limits it
--------------

Two thirds of the delay cells' power is on the input-port paths, whose
need for delay at FF comes from the late clocks of the capture registers
against the mean arrival that the input budgets count from. Moving those
clocks earlier (attempt 2) needs the gates' new clock buffers placed and
judged at FF on the global-route estimate, and trimming (attempt 3) does
not reach the input paths while it works on placement estimates. The
target stays open in ``tb/pending`` (the project's own row).
