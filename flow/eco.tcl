# Aniso timing ECO on the routed block

source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corners $flow_build/6_final.odb
set block [ord::get_db_block]

# Time the round on sign-off's own extraction when it is there, so that
# repair works on the same figures that sign-off reported.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "build/signoff/full/parasitics"}]
set annotated 0
foreach corner {ss ff} name {SS FF} {
  set spef $spef_dir/$name.spef
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
    incr annotated
  }
}
puts "eco: $annotated corners annotated from $spef_dir"

# Record every cell before the edits.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# edits
remove_fillers
global_route -start_incremental
if {$annotated < 2} {
  estimate_parasitics -global_routing
}
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp
free_hold_cells
repair_timing -hold -hold_margin 10
pad_hold_endpoints eco 0 80 HB4xp67_ASAP7_75t_L
repair_timing -hold -hold_margin 10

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

# Take the wires off every net whose pins changed or moved.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# route the changes
global_route -end_incremental \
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
