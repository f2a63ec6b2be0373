hold-1: hold, delay cells and scan hops of release 1.0 by class
================================================================

Measured on the databases of the release-1.0 build (a clean clone of
e2ff31a, run release-1.0) with ``scripts/hold_classes.tcl`` and
``scripts/hold_shift.py`` of the commit that adds them, functional
constraints, at FF for hold. Three databases, each with its own parasitics:

* after the tree: ``4_cts.odb`` (after the tree stage's hold repair), on
  placement estimates, as the tree stage sees it;
* after global route: ``5_1_grt.odb`` (after the global-route stage's
  repair), routed globally again with the stage's settings, since a saved
  database keeps no global route for the estimate;
* after extraction: ``7_eco.odb`` with the flow's extraction
  ``7_eco.spef``, which the ECO stage's timing reads. Sign-off's own
  extraction reads hold 1.3 ps lower on the worst ``ret_`` path (+0.19 ps
  against +1.49 ps here).

An endpoint's class is that of its worst hold path at FF: ``scan`` where the
endpoint is a flop's SI pin and the path starts at a register, ``port:G``
where the path starts at input port group G, ``register`` for any other
register-launched path, ``output`` for an output port. The scan class is
split by whether the hop into the SI pin stays on one clock leaf net. Each
script run lists every endpoint within 60 ps of a miss; a shift is the
extraction's slack less the stage's, over the endpoints that both list.

Delay cells
-----------

Every delay cell is an HB4xp67. A cell's class: ``scan`` where every load
at the end of its chain of delay cells is an SI pin, else that of the worst
hold path at FF through it. Power is the ``total_w`` of each instance in
sign-off's power report by instance (``power/instances.tsv`` of the
release-1.0 run: TT, ``test=isotropic``), summed by class; sign-off's
``power_mw`` is 93.7 mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power (mW)
   * - Driving only scan inputs
     - 5,842
     - 596.2
     - 0.444
   * - On register-to-register paths
     - 1,256
     - 128.2
     - 0.188
   * - On paths from input ports
     - 1,477
     - 150.7
     - 0.489
   * - Other
     - 0
     - 0
     - 0
   * - All
     - 8,575
     - 875.2
     - 1.121 (1.2% of the block)

8,533 of the 8,575 were already in the tree stage's database (5,833 scan,
1,248 register, 1,452 port). Of the 1,477 port cells, traced back through
buffers and delay cells to the port that drives them (a one-off query in
OpenROAD on ``7_eco.odb``, not kept in the repository), 512 hang on
``l1_in_data``, 416 on ``ret_data``, 133 and 128 on ``req_u`` and
``req_v`` and the rest on 22 other ports. The ``l1_`` paths then end the
flow 31.7 ps or more from a miss: the tree stage repairs them on placement
estimates, which read them 11 to 21 ps lower than the global route does,
after the port registers were balanced on the global route.

Hold at FF by class
-------------------

Endpoints within 60 ps, under 0, 5, 10, 15 and 20 ps, and the worst, at
each stage; then the shift to the extraction at its worst, 1st and 5th
percentiles and median. The tree's figures are after the tree stage's
repair to 15 ps, the global route's after its repair to 10 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Stage
     - Within 60
     - <0 / <5 / <10 / <15 / <20
     - Worst (ps)
     - Shift to extraction: worst / 1st / 5th / median (ps)
   * - scan, one leaf
     - tree
     - 4,080
     - 0 / 0 / 0 / 44 / 1,472
     - 12.59
     - -38.92 / -5.09 / -1.15 / +0.01
   * -
     - global route
     - 4,061
     - 0 / 0 / 0 / 32 / 1,385
     - 11.03
     - -10.00 / -3.25 / -2.31 / -0.83
   * -
     - extraction
     - 4,073
     - 0 / 0 / 0 / 94 / 1,489
     - 10.63
     -
   * - scan, two leaves
     - tree
     - 6,316
     - 10 / 14 / 39 / 219 / 1,235
     - -27.99
     - -26.23 / -11.16 / -5.08 / +0.99
   * -
     - global route
     - 6,282
     - 0 / 0 / 1 / 65 / 802
     - 9.73
     - -15.21 / -6.55 / -3.84 / -0.77
   * -
     - extraction
     - 6,253
     - 0 / 1 / 3 / 107 / 868
     - 3.67
     -
   * - register
     - tree
     - 4,876
     - 0 / 1 / 14 / 153 / 408
     - 1.95
     - -30.81 / -16.33 / -11.62 / +0.15
   * -
     - global route
     - 4,839
     - 0 / 0 / 2 / 24 / 301
     - 8.47
     - -18.89 / -7.49 / -4.78 / -1.36
   * -
     - extraction
     - 4,892
     - 0 / 0 / 0 / 92 / 390
     - 10.49
     -
   * - port ``ret_``
     - tree
     - 338
     - 59 / 79 / 130 / 148 / 167
     - -12.33
     - -11.89 / +5.46 / +8.45 / +13.53
   * -
     - global route
     - 335
     - 0 / 0 / 1 / 44 / 95
     - 8.79
     - -12.71 / -10.19 / -6.91 / -1.55
   * -
     - extraction
     - 328
     - 0 / 2 / 21 / 44 / 91
     - 1.49
     -
   * - port ``req_``
     - tree
     - 1,675
     - 0 / 0 / 0 / 1 / 72
     - 13.75
     - -45.17 / -6.70 / -0.64 / +3.35
   * -
     - global route
     - 1,679
     - 0 / 0 / 0 / 0 / 33
     - 15.32
     - -14.26 / -4.41 / -1.41 / +2.19
   * -
     - extraction
     - 1,681
     - 0 / 0 / 0 / 5 / 16
     - 10.92
     -
   * - port ``l1_``
     - tree
     - 273
     - 0 / 0 / 0 / 1 / 4
     - 10.44
     - +11.30 / +11.30 / +13.80 / +18.90
   * -
     - global route
     - 105
     - 0 / 0 / 0 / 0 / 0
     - 36.89
     - -10.69 / -10.69 / -7.71 / -2.37
   * -
     - extraction
     - 94
     - 0 / 0 / 0 / 0 / 0
     - 31.71
     -
   * - port ``scan_in``
     - global route
     - 17
     - 0 / 0 / 0 / 3 / 7
     - 12.77
     - -9.80 / -9.80 / -9.80 / -1.68
   * - port ``ring_``
     - global route
     - 29
     - 0 / 0 / 0 / 0 / 15
     - 16.21
     - +0.62 / +0.62 / +1.47 / +2.82
   * - port ``prb_``
     - global route
     - 3
     - 0 / 0 / 0 / 0 / 0
     - 24.64
     - -12.04 / -12.04 / -12.04 / -11.08
   * - output ports
     - global route
     - 533
     - 0 / 0 / 0 / 0 / 0
     - 35.06
     - -5.88 / -4.01 / -1.68 / +1.11

From the tree to the global route the shift's 1st percentile was -15.3 ps
for the register class, -8.8 ps for hops between leaves, -4.5 ps for hops on
one leaf, -5.0 ps for ``req_``, and +6.3 and +17.0 ps for ``ret_`` and
``l1_``.

Scan hops
---------

Of the 10,474 hops from one flop to the next, 4,093 (39.1%) join flops on
one clock leaf net and 6,571 (62.7%) flops behind one clock gate (or both
ungated); 6,706 delay cells sit on the hops. The chains were stitched by
location after placement, before the tree existed.

Commands
--------

::

   env HOLD_ODB=<build>/flow/4_cts.odb HOLD_PARASITICS=placement \
     HOLD_OUT=rel1_cts openroad -no_splash -threads 4 -exit scripts/hold_classes.tcl
   env HOLD_ODB=<build>/flow/5_1_grt.odb HOLD_PARASITICS=global \
     HOLD_OUT=rel1_grt openroad -no_splash -threads 4 -exit scripts/hold_classes.tcl
   env HOLD_ODB=<build>/flow/7_eco.odb HOLD_PARASITICS=<build>/flow/7_eco.spef \
     HOLD_POWER=<build>/signoff/full/power/instances.tsv \
     HOLD_OUT=rel1_final openroad -no_splash -threads 3 -exit scripts/hold_classes.tcl
   scripts/hold_shift.py tree=rel1_cts grt=rel1_grt final=rel1_final --hops rel1_cts

The summary of the extraction's run::

   endpoints_within_60ps 17909
   port_group l1 ff 31.71 ss 93.49
   port_group prb ff 13.56 ss 34.30
   port_group req ff 10.92 ss 37.37
   port_group res ff 31.23 ss 76.82
   port_group ret ff 1.49 ss 41.73
   port_group ring ff 19.86 ss 54.55
   port_group scan_en ff INF ss INF
   port_group scan_in ff 11.90 ss 39.17
   delay_cells scan count 5842 area_um2 596.23 power_w 0.0004439740503695555
   delay_cells register count 1256 area_um2 128.19 power_w 0.00018817724743133701
   delay_cells port count 1477 area_um2 150.74 power_w 0.0004889118037940121
   delay_cells other count 0 area_um2 0.00 power_w -
   scan_hops 10474 same_leaf 4093 same_gate 6571 delay_cells 6706

The tree's and global route's port-group lines for ``scan_in`` were taken
before a fix to the script (it kept the last clock's worst, ``ring_clk``'s
``scan_in[16]``, instead of the lowest); the table above takes those groups
from the endpoint lists, which were right. The first run on the extraction
stopped when the script was edited under it and was run again whole.
