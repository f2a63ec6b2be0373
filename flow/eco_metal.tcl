# Aniso metal-only ECO

source flow/common.tcl
source flow/corners.tcl
source flow/access.tcl

set ::clock_tree_built 1
set source_odb [expr {[info exists ::env(METAL_SOURCE)] ? $::env(METAL_SOURCE) : "$flow_build/7_eco_final.odb"}]
set changes [expr {[info exists ::env(METAL_CHANGES)] ? $::env(METAL_CHANGES) : "eco/metal_2.txt"}]
set target [expr {[info exists ::env(METAL_TARGET)] ? $::env(METAL_TARGET) : "$flow_build/8_metal.odb"}]
load_corners $source_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} { return 0 }
    } elseif {![tie_driven [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Find the nearest free spare of a kind to a point.
proc nearest_spare {kind x y} {
  set best NULL
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || [[$inst getMaster] getName] ne "${kind}_ASAP7_75t_L"} continue
    if {![spare_free $inst]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance || ($distance == $best_distance && [$inst getName] < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco_metal: no free spare $kind is left"
  }
  return $best
}

# Follow an input port through buffers and delay cells to the register pin
# that it reaches.
proc port_endpoint {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco_metal: no port $port"
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "eco_metal: $port reaches [llength $loads] pins on [$net getName], expected one"
    }
    set load [lindex $loads 0]
    set master [[$load getInst] getMaster]
    if {[$master isSequential]} {
      return $load
    }
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      error "eco_metal: $port passes [$master getName] at [[$load getInst] getName]"
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  error "eco_metal: $port reaches no register"
}

# Put a chain of spare buffers, or inverter pairs, in front of load pins of
# one net. Each spare input leaves its tie net and joins the net ahead of
# it, and the last spare drives the loads. The spares are the free ones
# nearest the loads' mean position.
proc connect_spares {loads kinds} {
  global touched used
  set net [[lindex $loads 0] getNet]
  set x 0
  set y 0
  foreach load $loads {
    lassign [pin_xy $load] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  dict set touched [$net getName] 1
  foreach kind $kinds {
    set spare [nearest_spare $kind $x $y]
    set input [$spare findITerm A]
    set tie [$input getNet]
    dict set touched [$tie getName] 1

    # ODB refuses to edit a dont_touch cell or net, so the spare and its
    # tie net are released for the edit and held again after it.
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $input connect $net
    set net [odb::dbNet_create [ord::get_db_block] [$spare getName]_net]
    [$spare findITerm Y] connect $net
    $spare setDoNotTouch 1
    $tie setDoNotTouch 1
    dict set touched [$net getName] 1
    lappend used [$spare getName]
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

# Start the incremental global route before any edit, so that it routes
# exactly the nets whose wires the edits take off. The fill stays.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.1
global_route -start_incremental

# Read the change list: one change a line, kind first.
#   delay PORT KIND...   spares in front of the register pin that PORT reaches
#   port PORT KIND...    spares between the input PORT and every pin it drives
#   buffer PIN KIND...   spares in front of the instance pin PIN
set touched {}
set used {}
set count 0
set file [open $changes]
foreach line [split [read $file] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  lassign $words verb where
  set kinds [lrange $words 2 end]
  if {![llength $kinds]} {
    error "eco_metal: no spare kind in '$line'"
  }
  foreach kind $kinds {
    if {$kind ni {BUFx2 BUFx4}} {
      error "eco_metal: $kind is not a spare buffer"
    }
  }
  switch -- $verb {
    delay {
      set loads [list [port_endpoint $where]]
    }
    port {
      set bterm [$block findBTerm $where]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        error "eco_metal: no input port $where"
      }
      set loads {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {![llength $loads]} {
        error "eco_metal: $where drives no pin"
      }
    }
    buffer {
      if {![regexp {^(.*)/([^/]+)$} $where -> name pin] || [set inst [$block findInst $name]] eq "NULL"} {
        error "eco_metal: no instance pin $where"
      }
      set loads [list [$inst findITerm $pin]]
    }
    default {
      error "eco_metal: unknown change '$verb' in '$line'"
    }
  }
  set before [[[lindex $loads 0] getNet] getName]
  connect_spares $loads $kinds
  set pins [lmap load $loads {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}]
  if {[llength $pins] > 3} {
    set pins [list {*}[lrange $pins 0 2] "and [expr {[llength $pins] - 3}] more"]
  }
  puts "eco_metal: $where ([join $pins {, }]) behind [join [lrange $used end-[expr {[llength $kinds] - 1}] end] {, }], from $before"
  incr count
}
close $file
puts "eco_metal: $count changes, [llength $used] spares used, [dict size $touched] nets changed"

# Route again every kept net whose wire meets a pin away from the pin's
# access points (flow/access.tcl), or the router can stop with DRT-1231.
set off_access [off_access_nets $touched]
dict for {name where} $off_access {
  puts "eco_metal: net $name meets $where away from the pin's access points"
  dict set touched $name 1
}

# Take the old wires of every touched net off, the tie nets included,
# since each lost a spare input that its wire still reaches.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_metal: [dict size $off_access] nets off their access points, [dict size $touched] nets to route"
global_route -end_incremental \
  -congestion_report_file $flow_build/reports/8_metal_congestion.rpt

# The first attempt must finish: a router stop fails the stage.
set rule_spacing [relax_rule_pin_spacing]
detailed_route \
  -output_drc $flow_build/reports/8_metal_drc.rpt \
  -save_guide_updates \
  -verbose 1
restore_rule_spacing $rule_spacing
set antennas [check_antennas -report_file $flow_build/reports/8_metal_antennas.rpt]
puts "eco_metal: $antennas antenna violations"

# record the change
set record [open $flow_build/reports/8_metal_changes.txt w]
puts $record "source $source_odb"
puts $record "changes $changes"
foreach name $used {
  puts $record "spare $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
  puts $record "net $name"
}
close $record

check_placement -verbose
save_stage $target
