# Hold by path class, delay cells by class and scan hops of one stage's
# database, for the hold margins of the tree and global-route stages.
#
#   env HOLD_ODB=build/flow/4_cts.odb HOLD_PARASITICS=placement \
#       HOLD_OUT=build/flow/reports/hold_cts openroad -exit scripts/hold_classes.tcl
#
# HOLD_PARASITICS is placement (the tree stage's estimate), global (the
# global-route estimate, on a global route made here) or a SPEF file (an extraction).
# HOLD_POWER, when given, is sign-off's power report by instance
# (power/instances.tsv), whose total_w column is summed by class.
# It writes HOLD_OUT.endpoints.tsv (every endpoint within 60 ps of a hold
# miss at FF, functional mode, with its class), HOLD_OUT.delay_cells.tsv (each
# HB delay cell with its class, area and, with HOLD_POWER, its power),
# HOLD_OUT.hops.tsv (each scan hop) and HOLD_OUT.summary.txt. Any step that
# fails stops the script with an error.
#
# Endpoint classes (worst hold path at FF):
#   scan     the endpoint is a flop's SI pin
#   port:P   the path starts at input port group P (the name up to its first
#            '_' or '[', ring_rst_n in ring, scan_in and scan_en apart)
#   register the path starts at a register or macro clock pin
#   output   the endpoint is an output port
# Delay cell classes:
#   scan     every load at the end of its chain of delay cells is an SI pin
#   port     its worst hold path at FF starts at an input port
#   register its worst hold path at FF starts at a register or macro
#   other    anything else (an output-port endpoint, or no hold path)

source flow/common.tcl
source flow/corners.tcl
source flow/scan_order.tcl
suppress_message STA 1010

foreach name {HOLD_ODB HOLD_PARASITICS HOLD_OUT} {
  if {![info exists ::env($name)]} {
    error "hold_classes: $name is not set"
  }
}
set odb $::env(HOLD_ODB)
set parasitics $::env(HOLD_PARASITICS)
set out $::env(HOLD_OUT)
set window 60
file mkdir [file dirname $out]

set ::clock_tree_built 1
load_corners $odb
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global {
    # A saved database keeps no global route that the estimate can read
    # (read_guides gives none), so the block is routed again with the
    # global-route stage's settings.
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.1
    pin_access
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $parasitics]} {
      error "hold_classes: $parasitics is missing"
    }
    foreach corner {ss ff} {
      read_spef -corner $corner $parasitics
    }
  }
}
set block [ord::get_db_block]

proc port_group {name} {
  if {$name eq "ring_rst_n"} { return ring }
  if {[string match scan_in* $name]} { return scan_in }
  if {$name eq "scan_en"} { return scan_en }
  regexp {^([a-z0-9]+)[_\[]} $name -> group
  if {![info exists group]} { return $name }
  return $group
}

proc getdef {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# The source of a path end: the input port where the path starts, or the
# clock port of the register or macro that launches it, since the path's
# pins run from the endpoint back through the propagated clock tree.
proc path_source {path_end} {
  return [get_full_name [lindex [[$path_end path] pins] end]]
}

proc from_register {source} {
  expr {$source in {clk ring_clk}}
}

proc endpoint_class {path_end} {
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} {
    return output
  }
  set source [path_source $path_end]
  if {![from_register $source]} {
    return port:[port_group $source]
  }
  if {[get_property $pin lib_pin_name] eq "SI"} {
    return scan
  }
  return register
}

# endpoints
set ends [find_timing_paths -path_delay min -scenes ff -group_path_count 10000000 \
            -endpoint_path_count 1 -slack_max $window]
set file [open $out.endpoints.tsv w]
puts $file "endpoint\tclass\tslack_ps\tsource"
set endpoint_count 0
foreach end $ends {
  set class [endpoint_class $end]
  puts $file [format "%s\t%s\t%.2f\t%s" [get_full_name [$end pin]] $class \
                [expr {[$end slack] * 1e12}] [path_source $end]]
  incr endpoint_count
}
close $file
puts "hold_classes: $endpoint_count endpoints within $window ps at FF"

# worst hold at FF and SS by input port group
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set name [$bterm getName]
  if {$name in {clk ring_clk rst_n}} continue
  dict lappend groups [port_group $name] $name
}
set port_lines {}
foreach group [lsort [dict keys $groups]] {
  set line "port_group $group"
  foreach corner {ff ss} {
    set worst INF
    foreach end [find_timing_paths -path_delay min -scenes $corner \
                   -from [get_ports [dict get $groups $group]] -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {[$end slack] * 1e12}]
      if {$worst eq "INF" || $slack < $worst} {
        set worst [format %.2f $slack]
      }
    }
    append line " $corner $worst"
  }
  lappend port_lines $line
}

# delay cells
set power {}
if {[info exists ::env(HOLD_POWER)]} {
  set file [open $::env(HOLD_POWER)]
  gets $file header
  if {[lindex [split $header \t] end] ne "total_w"} {
    error "hold_classes: $::env(HOLD_POWER) does not end in a total_w column"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[string match HB* [lindex $fields 1]]} {
      dict set power [lindex $fields 0] [lindex $fields end]
    }
  }
  close $file
}

proc is_delay_cell {inst} {
  string match HB* [[$inst getMaster] getName]
}

# The loads at the end of a delay cell's chain of delay cells.
proc chain_loads {inst} {
  set loads {}
  set insts [list $inst]
  while {[llength $insts]} {
    set insts [lassign $insts current]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_delay_cell $load]} {
        lappend insts $load
      } else {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend loads port
    }
  }
  return $loads
}

set file [open $out.delay_cells.tsv w]
puts $file "instance\tcell\tclass\tarea_um2\tpower_w"
set dbu [$block getDbUnitsPerMicron]
set totals {}
foreach inst [$block getInsts] {
  if {![is_delay_cell $inst]} continue
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set loads [chain_loads $inst]
  set scan [llength $loads]
  foreach load $loads {
    if {$load eq "port" || [[$load getMTerm] getName] ne "SI"} {
      set scan 0
    }
  }
  if {$scan} {
    set class scan
  } else {
    set class other
    set pin [get_pins [$inst getName]/A]
    foreach end [find_timing_paths -path_delay min -scenes ff -through $pin \
                   -group_path_count 1 -endpoint_path_count 1] {
      set endpoint [$end pin]
      if {[$endpoint is_top_level_port]} {
        set class other
      } elseif {![from_register [path_source $end]]} {
        set class port
      } else {
        set class register
      }
    }
  }
  set watts ""
  if {[dict size $power]} {
    if {![dict exists $power [$inst getName]]} {
      error "hold_classes: [$inst getName] is not in the power report"
    }
    set watts [dict get $power [$inst getName]]
  }
  puts $file "[$inst getName]\t[$master getName]\t$class\t[format %.4f $area]\t$watts"
  dict incr totals $class,count
  dict set totals $class,area [expr {[getdef $totals $class,area 0.0] + $area}]
  if {$watts ne ""} {
    dict set totals $class,power [expr {[getdef $totals $class,power 0.0] + $watts}]
  }
}
close $file

# scan hops
set file [open $out.hops.tsv w]
puts $file "flop\tfrom\tsame_leaf\tsame_gate\tdelay_cells"
set hops 0
set same_leaf 0
set same_gate 0
set hop_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]] || [string match spare_c* [$inst getName]]} continue
  set net [[$inst findITerm SI] getNet]
  set cells 0
  set from ""
  while {$net ne "NULL" && $from eq ""} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[is_delay_cell $source] || [regexp {^BUF} [[$source getMaster] getName]]} {
      if {[is_delay_cell $source]} { incr cells }
      set net [[$source findITerm A] getNet]
      if {[llength [$net getBTerms]]} break
      continue
    }
    set from $source
  }
  if {$from eq "" || ![string match SDFH* [[$from getMaster] getName]]} continue
  incr hops
  set leaf [expr {[[$from findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
  set gate [expr {[clock_gate_of [$from findITerm CLK]] eq [clock_gate_of [$inst findITerm CLK]]}]
  incr same_leaf $leaf
  incr same_gate $gate
  incr hop_cells $cells
  puts $file "[$inst getName]\t[$from getName]\t$leaf\t$gate\t$cells"
}
close $file

set file [open $out.summary.txt w]
puts $file "# hold_classes of $odb, parasitics $parasitics, written by scripts/hold_classes.tcl"
puts $file "endpoints_within_60ps $endpoint_count"
foreach line $port_lines {
  puts $file $line
}
foreach class {scan register port other} {
  puts $file [format "delay_cells %s count %d area_um2 %.2f power_w %s" $class \
                [getdef $totals $class,count 0] [getdef $totals $class,area 0.0] \
                [getdef $totals $class,power -]]
}
puts $file "scan_hops $hops same_leaf $same_leaf same_gate $same_gate delay_cells $hop_cells"
close $file
puts [read [open $out.summary.txt]]
