# Aniso placement

source flow/common.tcl
load_stage $flow_build/2_5_pdn.odb
source flow/plan.tcl

# Collect the cells between a port and the first register, walking from the
# port's net towards the registers.
proc port_cone {net direction} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set output [$iterm isOutputSignal]
      if {($direction eq "in" && $output) || ($direction eq "out" && !$output)} continue
      set inst [$iterm getInst]
      if {[$inst getName] in $found} continue
      lappend found [$inst getName]
      if {[[$inst getMaster] isSequential]} continue
      foreach other [$inst getITerms] {
        set other_output [$other isOutputSignal]
        if {$other_output == ($direction eq "in") && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

# Gather the pass-through's entry and exit registers, their clock gates and
# whatever lies between them and the pins.
proc passthru_cells {side} {
  set block [ord::get_db_block]
  set names {}
  set pattern [expr {$side eq "entry" ? {^u_passthru\.(entry_|u_entry_gate)} : {^u_passthru\.(exit_word|out_valid|u_exit_gate)}}]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set prefix [expr {$side eq "entry" ? "l1_in_" : "l1_out_"}]
  foreach bterm [$block getBTerms] {
    if {![string match $prefix* [$bterm getName]]} continue
    lappend names {*}[port_cone [$bterm getNet] [expr {$side eq "entry" ? "in" : "out"}]]
  }
  return [lsort -unique $names]
}

# Fence the pass-through registers within the plan's width of their pins,
# at the height of the macro row.
proc fence_passthru {} {
  global plan block dbu
  set y0 [expr {round(($plan(core_y) + $plan(south_top)) * $dbu)}]
  set y1 [expr {round(($plan(core_y) + $plan(macro_top)) * $dbu)}]
  set west [expr {round($plan(core_x) * $dbu)}]
  set east [expr {round(($plan(core_x) + $plan(core_w)) * $dbu)}]
  set width [expr {round($plan(passthru_w) * $dbu)}]
  foreach {side x0 x1} [list entry $west [expr {$west + $width}] exit [expr {$east - $width}] $east] {
    set region [$block findRegion passthru_$side]
    if {$region eq "NULL"} {
      set region [odb::dbRegion_create $block passthru_$side]
      $region setRegionType EXCLUSIVE
      odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [$block findGroup passthru_$side]
    if {$group eq "NULL"} {
      set group [odb::dbGroup_create $region passthru_$side]
    }
    set count 0
    foreach name [passthru_cells $side] {
      set inst [$block findInst $name]
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
      incr count
    }
    puts "place: $count cells fenced at the pass-through $side"
  }
}

# Seed the pass-through registers beside their pins and hold them while the
# rest is placed. Each bit's cells take the height of its pin. The placer's
# own fence regions diverged here (GPL-0307), because the small fences settle
# long before the core does.
proc seed_passthru {} {
  global plan block dbu
  set seeded 0
  foreach side {entry exit} prefix {l1_in_ l1_out_} direction {in out} {
    set x [expr {$side eq "entry" ? $plan(core_x) + 3.0 : $plan(core_x) + $plan(core_w) - 5.0}]
    set middle [expr {$plan(core_y) + ($plan(south_top) + $plan(macro_top)) / 2.0}]
    set heights {}
    foreach bterm [$block getBTerms] {
      if {![string match $prefix* [$bterm getName]]} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      foreach name [port_cone [$bterm getNet] $direction] {
        if {![dict exists $heights $name]} {
          dict set heights $name $y
        }
      }
    }
    foreach name [passthru_cells $side] {
      set y [expr {[dict exists $heights $name] ? [dict get $heights $name] : $middle}]
      set inst [$block findInst $name]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      incr seeded
    }
  }
  puts "place: $seeded pass-through cells seeded beside their pins"
}

proc release_passthru {} {
  foreach side {entry exit} {
    foreach name [passthru_cells $side] {
      [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
    }
  }
}

seed_passthru

# Global placement by wire length. Repair then works on the timing. Clock
# wires are estimated on M5, where the tree will run, since the platform's
# average layer is more than twice as resistive.
set_wire_rc -clock -layer M5
global_placement -density 0.62

# The fences hold the pass-through registers from legalization on.
release_passthru
fence_passthru

# Add the spare clusters where the placement leaves room.
source flow/spares.tcl
insert_spares

# Buffer the ports, then repair slew, capacitance and fanout. Port buffers
# of the pass-through join its fences.
estimate_parasitics -placement
buffer_ports
fence_passthru

# Lift the case analysis on scan_en while slew and fanout are repaired,
# because repair skips a constant net and the enable reaches every flop.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
fix_spares

# repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp
detailed_placement
optimize_mirroring

# checks
global_connect
check_placement -verbose
check_macros
check_supplies
check_constraints place
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $flow_build/3_place.odb
