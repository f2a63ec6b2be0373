metal-1: the base with spare cells and its first metal revision
================================================================

This run builds the block with its spare cells from an empty build and
makes its first metal revision, to find what release 1.2 still needs. It
is ``make -k -j 2 signoff SIGNOFF_FLAGS=--record`` in a clean clone of the
checkout beside it, with an empty build and an empty home, started at
commit 8e37eb7. Its first start stopped in placement, where a tie cell and
its net of the same name were found to stop sign-off's netlist reader; the
same clone was brought to 7e942cf and its make started again from the
placement stage, with synthesis and the floorplan stages kept. Later commits
that the clone took before the stages they touch ran (375a7c2, a79018a,
24b1868: the ECO stage's DRT-1231 fix, the views' acceptance and the change
list) changed no input of a stage that had already run.

Spare cells
-----------

The placement stage added 63 clusters, 1,197 cells and 183.7 um2, after
global placement:

::

   spares: 63 clusters, 1197 cells
   spares: 1197 cells fixed in place

The first legalization moved cells by 0.4 um on average and 17.0 um at most
(release 1.1's placement: 11.4 um at most), and placement ended at +1.01 ps
of setup on its estimate (release 1.1: +1.14 ps). The report on the base's
final database (``reports/spares_base.txt``):

::

   spare_report: 63 clusters, 1197 spare cells, 183.71 um2
   spare_report: design cell area 12547.6 um2 without spares, fill and taps; spares 1.46%
   spare_report: 95126 standard cells, nearest cluster worst 23.12 um, 95th percentile 17.73 um (Manhattan, centre to centre)
   spare_report: farthest cell hold5249 at 172.61 35.77 um, nearest spare_c19
   spare_report: 0 spares in use
   spare_report: PASS

Earlier placements in the working build settled the pattern. With the
lattice alone and a 3 um search for the emptiest spot, a cell in lane 2's
channel lay 25.43 um from its nearest cluster; with two clusters in each
lane channel, a cell east of lane 3's macros lay 25.08 um away, because the
search had moved clusters up to 6 um (Manhattan) off their points. The
search was cut to 2 um and the west and east columns of the macro row got
two clusters each, which gave 22.70 um on the placed database.

Base
----

The stages ran as in release 1.1, and the routed block met every target
before any ECO round:

::

   setup_ss 8.358536085495416
   hold_ss 30.309088572266774
   hold_ff 7.786188360725532
   eco: 7_eco_0 needs no round 1
   eco_check: func ff setup 296.50881749887503 ps, hold 7.786188360725532 ps
   eco_check: shift ff setup 5628.244093003332 ps, hold 12.089398926384831 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run release-1.1)
     - Base of metal-1
   * - Placed cells, fill and taps aside
     - 95,143
     - 96,332, 1,197 of them spares
   * - HB delay cells
     - 3,465
     - 3,458
   * - Cell area
     - 12,548 um2
     - 12,731 um2, spares included
   * - Setup at SS, flow's extraction
     - +15.0 ps
     - +8.4 ps
   * - Hold at SS and FF, flow's extraction
     - +31.6 and +7.7 ps
     - +30.3 and +7.8 ps
   * - Router violations
     - 0
     - 0
   * - Tree, global-route and routing stage times
     - 1,714, 3,567 and 4,407 s
     - 2,348, 3,280 and 4,413 s

Metal revision
--------------

``make metal`` read ``eco/metal_1.txt`` and put one spare ``BUFx2`` in
front of the first scan flop of each of the 17 scan inputs, each the free
one nearest the flop's SI pin:

::

   eco_metal: scan_in[0] (u_accum.g_lane\[0\].u_lane.a0_data_q\[26\]$_DFF_P_/SI) behind spare_c00_BUFx2_1, from scan_in_buffered_0
   ...
   eco_metal: scan_in[16] (u_ring.u_node.first_data\[0\]$_DFF_P_/SI) behind spare_c21_BUFx2_1, from scan_in_buffered_16
   eco_metal: 17 changes, 17 spares used, 45 nets changed
   eco_metal: 35 nets off their access points, 80 nets to route

The 45 changed nets are the 17 nets ahead of the flops, the 17 new nets and
11 tie nets. The check of ``flow/access.tcl`` found 35 kept nets with a wire
end on a flop pin away from its access points, the same kind as in release
1.1's block (run eco-2), among them scan-enable nets (``net3049`` at lane
3's ``a0_slot_q[3]`` SE), and they were routed again too. The router ran
once: pin access 7.7 minutes, then passes with 611, 375, 368 and 0
violations, 17.1 minutes in all, at 17.0 GB peak, and 0 antenna
violations. The stage took 1,724 s. Its first pass found more violations
than its own nets explain, because the router's check reads 452 on a
routed block read back from the database (Open items in the README), and
it cleared them by moving wires of other nets.

Sign-off's ``frozen`` check, run alone on the revision against the base's
final database (``signoff run signoff/aniso.toml --only frozen``):

::

   PASS  frozen       8 of 8 items passed, 243 s
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 336

The revision's extraction and its timing in both modes:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Metal revision
   * - Setup at SS, ``func``
     - +8.36 ps
     - +7.99 ps
   * - Hold at SS, TT and FF, ``func``
     - +30.31, +16.35, +7.79 ps
     - +30.40, +16.35, +9.66 ps
   * - Hold at SS, TT and FF, ``shift``
     - +37.15, +20.80, +12.09 ps
     - +37.15, +20.80, +12.09 ps
   * - Slew and capacitance violations
     - 0
     - 0

The views' abstract step wrote the LEF from the base, and the netlist step
found the revision's own abstract equal to it:

::

   views: wrote aniso.v; the abstract of 8_metal_final.odb equals aniso.lef

The LEF is byte for byte release 1.1's. The same comparison failed, as it
should, on a LEF with one pin's rectangle moved (``views: the abstract of
7_eco_final.odb differs from aniso.lef``, on release 1.1's database).

Views and acceptance
--------------------

``scripts/accept_views.sh`` passed every check on the revision's views,
and each self-test failed as it should, the new one among them (a netlist
with one spare flop's clock moved from its tie onto ``scan_en``). The
Liberty model at FF against the flat block (``accept/top_ff.log``), worst
hold slack of each input group in ps:

::

   top: l1_    input  hold    273      30.80      30.16      -0.64        -2.16
   top: prb_   input  hold      1       9.86       7.83      -2.03        -2.03
   top: req_   input  hold    341      15.57      14.79      -0.78        -1.96
   top: res_   input  hold      1      33.04      31.26      -1.78        -1.78
   top: ret_   input  hold    336      16.01      15.42      -0.59        -2.07
   top: ring_  input  hold     29      18.87      17.94      -0.93        -1.04
   top: scan_  input  hold     17      25.17      24.64      -0.53        -0.90
   top: every port within 8.0 ps of the flat block at FF

The change took the ``scan_`` group from release 1.1's +5.95 ps flat and
+4.64 ps on the model to +25.17 and +24.64 ps. The one ``prb_`` input,
``prb_credit``, reads +9.86 and +7.83 ps, short of the +10 and +8 that every
group must reach (release 1.1: +14.30 and +11.20); the base, placed around
the spare clusters, left it less hold delay than release 1.1 did. The
change list now also puts a spare buffer between ``prb_credit`` and its
port buffer (``port prb_credit BUFx2``), since the port fans out to five
gates; its setup at SS is +309 ps. That revision has not been built.

The shift simulation through all 17 chains of the revision passed, with
the spare buffers in the scan inputs' paths.

Sign-off
--------

The sign-off run on the revision (``make signoff-full`` with ``--record``)
ended:

::

   PASS  frozen       8 of 8 items passed, 443 s
   PASS  drc          3 of 3 items passed, 1346 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... cell_area_um2=12731 ... power_mw=93.491 period_ns=1.176 setup_slack_ns=0.007991 hold_slack_ns=0.009664 ...
   SIGNOFF FAIL aniso (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

``rebuilt`` fails as expected, since the committed views are release
1.1's; every other check passed, the goals among them (power 93.49 mW
against at most 93.7). From its power report by instance (TT,
``test=isotropic``): the 3,458 HB delay cells draw 0.733 mW (release 1.1:
0.724 mW for 3,465), and the 1,197 spare cells 1.7 uW, all of it leakage.

Still to do
-----------

- The revision with ``prb_credit`` added, its views and acceptance.
- A whole sign-off run on it, the views committed for ``rebuilt``, the
  record, and the release's clean-clone run with its ``--release`` run.
- ``make eco-round-test`` on the base with spares (run eco-2 ran on release
  1.1's block).

Run release-1.2 (``release-1.2.rst``) made all three.
