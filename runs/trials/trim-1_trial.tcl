# Trial trim-1 driver

# Runs on route-9's global-route database (X_ODB). trim_hold_cells, which
# the trial added to flow/corners.tcl, is not kept in this repository, so
# the script does not run as it stands.
source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners $::env(X_ODB)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.1
free_hold_cells
set grt_hold_margins {scan 5 register 10 port 20}
estimate_parasitics -placement
report_corners trial_start_placement
trim_hold_cells grt $grt_hold_margins
detailed_placement
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $flow_build/reports/5_1_congestion_trim.rpt
estimate_parasitics -global_routing
report_corners grt_after_trim
global_route -start_incremental
repair_hold_classes $grt_hold_margins 20
detailed_placement
global_route -end_incremental
report_corners grt_trim
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_corners grt
save_stage $flow_build/5_1_grt.odb
