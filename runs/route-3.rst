route-3: the whole flow from an empty build
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
a98452c with an empty build folder, at 4 threads for synthesis, placement and
the tree and 8 for routing and the ECO round. While the tree stage ran, the
clone was brought to commit 978065b, which changes only ``flow/eco.tcl``
(the VT-swap round after the reroute) and the plan; the stage keys show that
every stage before the ECO round ran on a98452c's scripts and the ECO round
on 978065b's. A second clean clone of 978065b was stopped in its ECO round
once this run's report had shown the two flow faults below, which it shared.

The stages took 226 s (synthesis), 308 s (placement), 1,387 s (tree),
3,508 s (global route and repair), 1,779 s (detailed route), 2,498 s (ECO
round) and 50 s (fill and GDS, twice), with the second clone running beside
it. The sign-off run took about 30 minutes at 8 jobs; ``make`` stopped there,
so the shift simulation, the four-state check, the views and the picture of
this run were not made.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Tree and repair, placement parasitics
     - -13.4
     - +0.9
     - 7 port registers given a clock buffer of their own
   * - Global route and repair
     - +8.6
     - +11.7
     - overflow 0
   * - Extraction after detailed route (ECO stage)
     - +1.9
     - +5.7
     - 0 router violations
   * - Extraction after the ECO round's reroute
     - +17.2
     - +5.4
     - no VT swap needed
   * - Sign-off
     - +17.2
     - +5.4 (FF)
     - see below

Sign-off's verdict and the failed checks, as the tool printed them:

::

   FAIL  structure    4 of 6 items passed
   FAIL  lvs          6 of 7 items passed
   FAIL  electrical   11 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  drc          2 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  clocks       13 of 16 items passed
   FAIL  routing      4 of 24 items passed
   SIGNOFF FAIL aniso (not signed off): 21 passed; failed: structure, routing, drc, lvs, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Two of the causes are faults of the flow, not of the block, and both are
fixed in the commit that follows this run:

- The scan chains were never stitched. ``flow/backend.mk`` gave the tree the
  stitched database only when it already existed when ``make`` started, and
  took the placed one otherwise. From an empty build the tree therefore
  started from placement, so ``structure`` found the 17 ``scan_in`` ports
  unread and the 17 ``scan_out`` ports constant. The tree now depends on the
  chains stage, and ``flow/cts.tcl`` stops without its database.
- The ECO round's extraction after the reroute rewrote the wires of the
  database that it then saved. ``routing`` found 30,000 violations of the
  router's own rules (19,986 of them M2 minimum area), and ``drc`` and
  ``lvs`` found 13 shapes of the database missing from the GDS. A sample of
  202 nets of this run's ``6_final.odb`` showed 201 with other wire data
  after ``extract_parasitics``. The ECO round now saves the routed block
  before it extracts, and makes its VT swaps on a fresh read of it.

The other three misses are the block's:

- Port skew at SS: the pass-through's ``entry_valid`` was clocked 65.4 ps
  before the mean (limit 58.8 ps). The tree stage had hung its new clock
  buffer on the register tree's root net at 37.6 ps early with placement
  parasitics. The ECO round now gives a port register that is still more
  than 40 ps early one more clock buffer (a trial on this run's
  ``6_final.odb`` found ``entry_valid`` 49.7 ps early and buffered it).
- Clock-pin slew at TT: 65.4 ps on four flops of lane 0's A2 register leaf
  ``clknet_4_15_0`` (limit 60). The port-register misses of route-2 (112 ps)
  are gone.
- Slew at SS: 0.3268 ns at ``output2269/A`` (limit 0.32), an output buffer's
  input net after the reroute.

Setup and hold passed in both modes at every corner (setup +17.2 ps at SS,
hold +5.4 ps at FF, shift setup +5.38 ns), with the caveat that sign-off
timed the rewritten wires. IR drop was 1.86% (13.1 mV), power 95.0 mW at TT,
placed cells 100,737 and cell area 13,150 um2.
