# Floorplan and scan targets

# Holds a placed database and the flow's settings to the floorplan and
# scan targets. Every check prints its result, and the script fails if any
# check fails.
set odb [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "build/flow/3_place.odb"}]
set start_odb [expr {[info exists ::env(FLOW_START_ODB)] ? $::env(FLOW_START_ODB) : "build/flow/2_3_macros.odb"}]
set failures 0

proc result {name faults {detail ""}} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts "FAIL $name: [llength $faults] faults"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
  } else {
    puts "PASS $name $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Sum cell, tap and macro area over the core.
proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] / double($dbu) * [$core dy] / $dbu)}]
}

# starting utilization, from the floorplan database with taps and macros
puts "flow_check: reading $start_odb"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_odb
set start_block [[$start_db getChip] getBlock]
set start [utilization $start_block]
set start_core [[$start_block getCoreArea] ll][[$start_block getCoreArea] ur]
set start_die [[$start_block getDieArea] ll][[$start_block getDieArea] ur]

puts "flow_check: reading $odb"
read_db $odb
source flow/plan.tcl

# outline
set die [$block getDieArea]
set aspect [expr {[$die dx] / double([$die dy])}]
set faults {}
if {abs($aspect - 1.5) > 0.01} {
  lappend faults [format "die aspect %.4f, not 1.5" $aspect]
}
if {"[[$block getCoreArea] ll][[$block getCoreArea] ur]" ne $start_core || "[$die ll][$die ur]" ne $start_die} {
  lappend faults "the placed outline differs from the floorplan's"
}
result outline $faults [format "(%.2f x %.2f um, %.4f:1)" [um [$die dx]] [um [$die dy]] $aspect]

set faults {}
if {abs($start - 52.0) > 1.0} {
  lappend faults [format "starting utilization %.2f%%, not 52%% +/- 1" $start]
}
result utilization $faults [format "(start %.2f%%, placed %.2f%%)" $start [utilization $block]]

# Find the macros by name, as the flow does.
set lo {}
set hi {}
set tag ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {^u_accum\.g_lane\\?\[(\d)\\?\]\.u_lane\.u_bank_(lo|hi)\.u_ram$} [$inst getName] -> lane half]} {
    dict set $half $lane $inst
  } elseif {[$inst getName] eq "u_accum.u_tag_ram.u_ram"} {
    set tag $inst
  }
}

# macro orientation and the band plan
set faults {}
if {[dict size $lo] != 4 || [dict size $hi] != 4 || $tag eq ""} {
  lappend faults "expected four lane banks and the tag macro"
} else {
  for {set lane 0} {$lane < 4} {incr lane} {
    set west [dict get $lo $lane]
    set east [dict get $hi $lane]
    if {[$west getOrient] ne "MY"} {
      lappend faults "[$west getName] is [$west getOrient], not MY"
    }
    if {[$east getOrient] ne "R0"} {
      lappend faults "[$east getName] is [$east getOrient], not R0"
    }
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set column [um [expr {[$east_box xMax] - [$west_box xMin]}]]
    set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    if {abs($column - 34.0) > 1.0} {
      lappend faults [format "lane %d column is %.2f um, not 34 +/- 1" $lane $column]
    }
    if {abs($channel - 17.0) > 1.0} {
      lappend faults [format "lane %d channel is %.2f um, not 17 +/- 1" $lane $channel]
    }
    foreach box [list $west_box $east_box] {
      set y0 [expr {[um [$box yMin]] - $plan(core_y)}]
      set y1 [expr {[um [$box yMax]] - $plan(core_y)}]
      if {$y0 < $plan(south_top) - 0.1 || $y1 > $plan(macro_top) + 0.1} {
        lappend faults [format "lane %d macro spans %.2f to %.2f um, outside the macro row" $lane $y0 $y1]
      }
    }
    if {$lane > 0 && [[[dict get $hi [expr {$lane - 1}]] getBBox] xMax] != [$west_box xMin]} {
      lappend faults "lanes [expr {$lane - 1}] and $lane do not abut back to back"
    }
  }
  set west_column [expr {[um [[[dict get $lo 0] getBBox] xMin]] - $plan(core_x)}]
  set east_column [expr {$plan(core_x) + $plan(core_w) - [um [[[dict get $hi 3] getBBox] xMax]]}]
  if {$west_column < 14.0 || $east_column < 14.0} {
    lappend faults [format "outer columns %.2f and %.2f um, under 14" $west_column $east_column]
  }
  if {[$tag getOrient] ne "MY" || [um [[$tag getBBox] yMin]] - $plan(core_y) < $plan(split_top)} {
    lappend faults "the tag macro is not mirrored in the north band"
  }
}
result macros $faults "(lanes MY west and R0 east, tag in the north band)"

# Keep-outs: no row and no cell within the halo of a macro.
set faults {}
set halo_x [expr {round($plan(halo_x) * $dbu)}]
set halo_y [expr {round($plan(halo_y) * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [$inst getName] [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name keep_out} $keep_outs {
    if {[overlaps $keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend faults "row [$row getName] enters the halo of $name"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach {name keep_out} $keep_outs {
    if {[overlaps $keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend faults "[$inst getName] lies in the halo of $name"
    }
  }
}
result keep-outs $faults [format "(halo %.2f um east-west, %.2f um north-south)" $plan(halo_x) $plan(halo_y)]

# pin sides and layers
proc side {box die} {
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set faults {}
set middle [expr {$plan(core_x) + $plan(core_w) / 2.0}]
set macro_row [list [expr {$plan(core_y) + $plan(south_top)}] [expr {$plan(core_y) + $plan(macro_top)}]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend faults "$name has no pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend faults "supply pin $name on [[$box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge [side $box $die]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch -regexp -matchvar match -- $name {
    {^(clk|rst_n)$} { set want north; set span [list [expr {$middle - 5}] [expr {$middle + 5}]] }
    {^req_} { set want north; set span [list $plan(core_x) $middle] }
    {^res_} { set want north; set span [list $middle [expr {$plan(core_x) + $plan(core_w)}]] }
    {^(prb_count|prb_credit)} { set want south; set span [list [expr {$middle - 5}] [expr {$middle + 5}]] }
    {^(prb|ret)_([a-z]+)\[(\d+)\]$} {
      set widths {u 32 v 32 lod 12 slot 7 index 4 valid 1 count 4 data 68}
      set lane [expr {[lindex $match 3] / [dict get $widths [lindex $match 2]]}]
      set want south
      set span [list [expr {$plan(core_x) + $plan(lane$lane)}] [expr {$plan(core_x) + $plan(lane$lane) + $plan(lane_w)}]]
    }
    {^l1_in_} { set want west; set span $macro_row }
    {^l1_out_} { set want east; set span $macro_row }
    {^(ring_clk|ring_rst_n|ring_in_|scan_en|scan_in)} { set want west; set span {} }
    {^(ring_out_|scan_out)} { set want east; set span {} }
    default { set want unknown; set span {} }
  }
  if {$edge ne $want} {
    lappend faults "$name is on the $edge edge, not $want"
    continue
  }
  set want_layer [expr {$want in {north south} ? "M5" : "M4"}]
  if {$layer ne $want_layer} {
    lappend faults "$name is on $layer, not $want_layer"
  }
  if {[llength $span]} {
    set along [expr {$want in {north south} ? $x : $y}]
    if {$along < [lindex $span 0] || $along > [lindex $span 1]} {
      lappend faults [format "%s at %.2f um lies outside %.2f to %.2f" $name $along {*}$span]
    }
  }
}
result pins $faults "(sides, spans and layers; supply pins on M9)"

# Signals route on M1 to M7 only.
set faults {}
set top [[[ord::get_db] getTech] findLayer M7]
if {[$block getMaxRoutingLayer] > [$top getRoutingLevel]} {
  lappend faults "the routing layers reach level [$block getMaxRoutingLayer], above M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
      lappend faults "[$net getName] has wire on [[$shape getTechLayer] getName]"
      break
    }
  }
}
result routing-layers $faults "(signals at most M7)"

# Every register is an LVT scan flop with SE on scan_en and SI connected.
proc from_port {iterm port} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set faults {}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[string match spare_c* [$inst getName]]} continue
  set name [$master getName]
  if {[string match ICG*_ASAP7_75t_L $name]} {
    if {![from_port [$inst findITerm SE] scan_en]} {
      lappend faults "clock gate [$inst getName] has SE off scan_en"
    }
    continue
  }
  if {![string match SDFH*_ASAP7_75t_L $name]} {
    lappend faults "[$inst getName] is $name, not an LVT scan flop"
    continue
  }
  incr flops
  if {![from_port [$inst findITerm SE] scan_en]} {
    lappend faults "[$inst getName] has SE off scan_en"
  }
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    lappend faults "[$inst getName] has SI open"
  }
}
result scan $faults "($flops scan flops)"

if {$failures} {
  error "flow_check: $failures checks failed"
}
puts "flow_check: all checks passed"
