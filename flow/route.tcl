# Aniso routing

source flow/common.tcl
source flow/corners.tcl

set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
set ::clock_tree_built 1

if {$step eq "global"} {
  load_corners $flow_build/4_cts.odb

  # Reserve part of the lower layers for pin access and the upper ones for
  # the pass-through bus on M6.
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.1

  # route
  pin_access
  global_route -congestion_iterations 50 \
    -congestion_report_file $flow_build/reports/5_1_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corners grt_initial

  # Repair with global-route parasitics, then route the moved nets again.
  # The incremental router must be started before the edits, so that it
  # reroutes only the nets they touch.
  # Slew is repaired with a 35% margin and capacitance with 30%. At 20%,
  # route-7's extraction read 47 pins over the 20% mark (256 ps at SS) and
  # one, an output buffer's input 100 um from its INVx1 driver, at 321.1 ps
  # against 320, where this estimate read 224.7 ps. On the pins that read
  # over 180 ps here, the extraction read 1.13 times this estimate at the
  # 90th percentile, 1.23 at the 99th and 1.43 at worst (that pin), and
  # 320 ps less 35% (208 ps) times 1.43 stays under the limit.
  global_route -start_incremental
  repair_design -slew_margin 35 -cap_margin 30
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $flow_build/reports/5_1_congestion_design.rpt

  estimate_parasitics -global_routing
  global_route -start_incremental
  # Setup is repaired to 15 ps, and hold at both corners to a margin for
  # each class of path (doc/plan.rst, Hold; run hold-1), keeping 20 ps of
  # setup slack on the paths that hold repair lengthens. On release 1.0,
  # hold at FF moved from this stage's estimate to the extraction by -3.3 ps
  # at the 1st percentile for scan hops on one leaf (repaired to 5 ps), by
  # -7.5 ps for the register class (10 ps) and by up to -12.7 ps on the
  # ret_ inputs, and sign-off read the worst of those 1.3 ps below the
  # flow's extraction; the input ports are repaired to 20 ps, so that they
  # end with the +5 ps that the integration asks at FF. Repair on
  # global-route parasitics reroutes each changed net as it goes: at 20 ps
  # for every path, run route-6 spent 35 minutes in hold repair and 28 more
  # routing the moved cells again, an hour of its 105-minute stage.
  set grt_hold_margins {scan 5 register 10 port 20}
  repair_timing -setup -setup_margin 15 -skip_last_gasp
  free_hold_cells
  repair_hold_classes $grt_hold_margins 20
  pad_hold_endpoints grt [dict get $grt_hold_margins scan] 80 HB4xp67_ASAP7_75t_L
  repair_hold_classes $grt_hold_margins 20
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $flow_build/reports/5_1_congestion_timing.rpt

  # Recover the setup that the hold repair cost, keeping its delay cells.
  # In route-9 setup read +15.0 ps after its repair and -12.0 ps once the
  # 1,755 delay cells of the hold repair were placed and routed (lane 0's
  # a2_product_q, from a0_count_q, whose launching clock arrives 71 ps after
  # the capturing one), and the extraction read -10.0 ps, which took an ECO
  # round. On route-9's tree database (run grt-1) this pass resized 51 cells
  # and took setup to +9.8 ps at the stage's end, hold unchanged at +8.2 ps.
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
  detailed_placement
  global_route -end_incremental

  # checks
  global_connect
  check_placement -verbose
  estimate_parasitics -global_routing
  report_clock_skew -setup -scenes ss
  report_clock_skew -hold -scenes ff
  report_corners grt
  write_guides $flow_build/5_1_grt.guide
  save_stage $flow_build/5_1_grt.odb
  exit
}

load_corners $flow_build/5_1_grt.odb
read_guides $flow_build/5_1_grt.guide

# route
detailed_route \
  -output_drc $flow_build/reports/5_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

# Repair antennas only when the checker finds any. ASAP7's technology LEF
# carries no antenna rules, so none are expected.
set antennas [check_antennas -report_file $flow_build/reports/5_route_antennas.rpt]
puts "route: $antennas antenna violations"

save_stage $flow_build/5_route.odb
