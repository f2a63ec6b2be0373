# Aniso timing ECO on the routed block

source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corners $flow_build/6_final.odb
set block [ord::get_db_block]

# Time the round on an extraction of the routed wires, with the one set of
# RC rules that the platform gives for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/7_eco_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow_build/7_eco_before.spef
}
report_corners eco_before

# Record every cell before the edits.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with wide slew and capacitance margins. The nets of new buffers
# have no extracted parasitics, so repair sees them without wires. Setup is
# repaired to 20 ps, since the full reroute below moved the worst slack by
# 11 ps in route-2 (+1.5 ps after repair, -10.1 ps after the reroute), and
# hold repair keeps 15 ps of setup slack on the paths that it lengthens.
remove_fillers
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 20 -skip_last_gasp
free_hold_cells
repair_timing -hold -hold_margin 10 -setup_margin 15
pad_hold_endpoints eco 0 80 HB4xp67_ASAP7_75t_L
repair_timing -hold -hold_margin 10 -setup_margin 15

# Hold every unchanged cell while the new and resized ones are legalized.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  }
}
puts "eco: $changed cells added, resized or moved"

# Route every signal net again from a new global route. Rerouting only the
# touched nets left breaks in nets that the edits had not touched, and the
# router stopped. The global route may leave a few overflows for the
# detailed router, which sign-off's routing check then judges.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.1
pin_access
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $flow_build/reports/7_eco_congestion.rpt
detailed_route \
  -output_drc $flow_build/reports/7_eco_drc.rpt \
  -verbose 1
set antennas [check_antennas -report_file $flow_build/reports/7_eco_antennas.rpt]
puts "eco: $antennas antenna violations"

# checks
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

save_stage $flow_build/7_eco.odb
