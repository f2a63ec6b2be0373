ndr-1: the tree's non-default rules and the detailed router's memory
====================================================================

Route-7's detailed router took 111 minutes and 30.9 GB against 49 minutes
and 16 GB in route-4, with the same violation counts pass by pass. Since
e00a130 the tree is built with ``-apply_ndr half``. Route-7's global-route
database (``5_1_grt.odb``, commit 5dc569c) holds 54 block rules,
``CTS_NDR_0`` to ``CTS_NDR_53``, on 114 clock nets (six on ``CTS_NDR_0``,
four on ``CTS_NDR_1``, two on each other). Each rule has a layer rule for
every routing layer of the technology: double spacing and the default width
on M1 to M9 (36 to 80 nm of spacing) and on the Pad layer above M9, where
it reads a width of 40 and a spacing of 4,000 database units (4 um at 1,000
units per um; the layer's own spacing is 2,000).

Two copies of that database were edited in a session each and routed with
the project's detailed-route step (``ROUTE_STEP=detail flow/route.tcl``,
route-7's guides) at four threads each, side by side, on a machine that
also ran a sign-off check and two analysis sessions:

- ndr-1a: every rule's Pad layer set to the layer's own width and spacing,
  and the 114 nets all on ``CTS_NDR_0``.
- ndr-1b: the nets' rules cleared, and the 54 rules left in the block as
  they were, since the database offers no call to delete a block rule.

First pass of the detailed router (``DRT-0267`` after ``Start 0th
optimization iteration``):

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Elapsed
     - CPU time
     - Memory
     - Violations
   * - route-4 (no rules)
     - 8
     - 13:48
     - 1:42:33
     - 14.9 GB peak
     - 28,148
   * - route-7 (54 rules as built)
     - 8
     - 32:51
     - 4:06:05
     - 28.5 GB peak
     - 27,544
   * - ndr-1a (one rule, Pad at its own spacing)
     - 4
     - 38:24
     - 2:28:37
     - 14.4 GB peak
     - 27,585
   * - ndr-1b (no rule on any net, 54 rules in the block)
     - 4
     - stopped at 30%, 12:09
     - n/a
     - 20.2 GB at 30%
     - n/a

At 10% and 30% of the pass ndr-1a used 6.0 and 11.3 GB and ndr-1b 9.6 and
20.2 GB; route-7 used 10.5 and 21.1 GB at 8 threads, route-4 6.4 and
11.7 GB. ndr-1a still held all 54 rules, with the normal Pad layer. So the
memory follows the Pad layer's 4 um spacing in the block's rules, whether
or not a net carries them, and a block whose rules have a normal Pad layer
routes in route-4's memory. ndr-1b was stopped at 30% to free the memory for run
route-8. The elapsed times at four threads on a busy machine are not
comparable with the eight-thread runs; CPU times are closer, and ndr-1a
used 60% of route-7's CPU time for its first pass.

The tree stage (``flow/cts.tcl``, ``merge_clock_rules``) now puts every
trunk net on one rule and gives each rule's Pad layer the layer's own
width and spacing, as in ndr-1a, right after the builder, from commit
af327f8 on. No signal or clock wire runs above M7, so the Pad layer rule
changes no wire. Run route-8 is the first whole run with it.

What was not done: ndr-1a's later passes were not waited for, so whether
this database routes to zero violations with one rule is shown by route-8,
not here; no run compared the router's time at eight threads on an idle
machine.
