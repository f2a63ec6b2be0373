# Aniso timing ECO on the routed block

source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corners $flow_build/6_final.odb
set block [ord::get_db_block]

# Swap LVT cells on the setup paths that are short of the margin to their
# SLVT twins. The two have the same layout and pins, so the routed wires
# stay as they are and the round needs no routing. Each short endpoint gets
# one swap at a time along its worst path, from the endpoint back, until it
# meets the margin. A swap that takes the hold slack through the cell below
# the hold margin is undone. Flops, clock gates, delay cells and the clock
# tree keep their cells. Returns the swaps as instance and cell names.
proc vt_swap_setup {stage setup_margin hold_margin} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $setup_margin] {
    lappend ends [get_full_name [$end pin]]
  }
  set tried {}
  set swaps {}
  set undone 0
  set short 0
  foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    while {1} {
      set path_end [lindex [find_timing_paths -path_delay max -scenes ss -to $pin] 0]
      if {$path_end eq "" || [$path_end slack] * 1e12 >= $setup_margin} break
      set candidate ""
      foreach path_pin [[$path_end path] pins] {
        set inst [get_cells -quiet -of_objects $path_pin]
        if {$inst eq "" || [dict exists $tried [get_full_name $inst]]} continue
        set ref [get_property $inst ref_name]
        if {![regexp {^(.*)_ASAP7_75t_L$} $ref -> base]} continue
        if {[regexp {^(SDF|DFF|ICG|HB|DHL|DLL)} $base]} continue
        if {[string match clk* [get_full_name $inst]]} continue
        set candidate $inst
        break
      }
      if {$candidate eq ""} {
        incr short
        break
      }
      set inst_name [get_full_name $candidate]
      dict set tried $inst_name 1
      set base [regsub {_ASAP7_75t_L$} [get_property $candidate ref_name] {}]
      set old [lindex [get_lib_cells */[get_property $candidate ref_name]] 0]
      set new [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
      if {$new eq ""} continue
      replace_cell $candidate $new
      set hold INF
      foreach output [get_pins -of_objects $candidate -filter "direction == output"] {
        set slack [get_property $output slack_min]
        if {$slack ne "INF" && ($hold eq "INF" || $slack < $hold)} {
          set hold $slack
        }
      }
      if {$hold ne "INF" && $hold < $hold_margin} {
        replace_cell $candidate $old
        incr undone
      } else {
        lappend swaps [[sta::sta_to_db_inst $candidate] getName] [get_property $new name]
      }
    }
  }
  puts "$stage: [llength $ends] endpoints under $setup_margin ps of setup slack, [expr {[llength $swaps] / 2}] cells swapped to SLVT, $undone swaps undone for hold, $short endpoints left short"
  return $swaps
}

# Largest slew at a net's load pins, in ps, over the loaded corners.
proc net_load_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Clock-pin slew. Sign-off holds clock pins to 60 ps at TT, and route-3 had
# 65.4 ps at four flops of one lane's level-4 net on the routed wires,
# which the tree stage had judged with placement parasitics. Each clock net
# whose worst sink slew at SS on the extracted wires is above the limit
# gets a stronger driver: a BUFx4 or BUFx8 becomes a BUFx12, and a BUFx12
# its SLVT twin, which has the same layout. The ECO's placement and reroute
# below take the wider cells, and its repairs see the earlier arrivals.
proc clock_slew_repair {stage limit} {
  set block [ord::get_db_block]
  set fixed 0
  set left 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst [net_load_slew $net]
    if {$worst <= $limit} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    set new ""
    if {[regexp {^BUFx(4|8)_ASAP7_75t_L$} $master]} {
      set new BUFx12_ASAP7_75t_L
    } elseif {$master eq "BUFx12_ASAP7_75t_L"} {
      set new BUFx12_ASAP7_75t_SL
    }
    if {$new eq ""} {
      puts "$stage: clock net [$net getName] at [format %.1f $worst] ps, driver $master left as it is"
      incr left
      continue
    }
    replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$new] 0]
    puts "$stage: clock net [$net getName] at [format %.1f $worst] ps, driver [$driver getName] from $master to $new, now [format %.1f [net_load_slew $net]] ps"
    incr fixed
  }
  puts "$stage: $fixed clock drivers strengthened for sink slew above $limit ps at SS, $left left"
}

# Signal slew after the reroute. Sign-off holds every pin to Liberty's
# 320 ps at SS, and route-3 had 326.8 ps at an output buffer's input on a
# net that the reroute had lengthened after repair had judged it without
# wires. A net whose worst load slew is above the limit gets the SLVT twin
# of its LVT driver, which keeps the wires; a swap that takes the hold
# slack at the driver's output under the hold margin is undone. Returns
# the swaps as instance and cell names.
proc slew_swap {stage limit hold_margin} {
  set block [ord::get_db_block]
  set swaps {}
  set left 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set worst [net_load_slew $net]
    if {$worst <= $limit} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    set new ""
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base] && ![regexp {^(ICG|HB|DHL|DLL)} $base]} {
      set new [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
    }
    if {$new eq ""} {
      puts "$stage: net [$net getName] at [format %.1f $worst] ps, driver $master left as it is"
      incr left
      continue
    }
    set cell [get_cells [$driver getName]]
    set old [lindex [get_lib_cells */$master] 0]
    replace_cell $cell $new
    set hold INF
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $output slack_min]
      if {$slack ne "INF" && ($hold eq "INF" || $slack < $hold)} {
        set hold $slack
      }
    }
    if {$hold ne "INF" && $hold < $hold_margin} {
      replace_cell $cell $old
      puts "$stage: net [$net getName] at [format %.1f $worst] ps, SLVT driver undone for hold"
      incr left
      continue
    }
    puts "$stage: net [$net getName] at [format %.1f $worst] ps, driver [$driver getName] to [get_property $new name], now [format %.1f [net_load_slew $net]] ps"
    lappend swaps [$driver getName] [get_property $new name]
  }
  puts "$stage: [expr {[llength $swaps] / 2}] drivers swapped to SLVT for load slew above $limit ps, $left left"
  return $swaps
}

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

# Sign-off allows a port register 5% of the period (58.8 ps) from the mean
# register arrival. The tree stage hangs a port register that it finds far
# from the mean on a buffer of its own, but it judges with placement
# parasitics: in run route-3 the pass-through's entry_valid, hung on the
# register tree's root net, came 65 ps early after routing. A port
# register that is still more than 40 ps early gets one more buffer in
# front of its clock pin, before the repairs see the new clock.
set mean [mean_clock_arrival clk ss]
foreach inst [$block getInsts] {
  if {![string match clkbuf_port_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival >= $mean - 40} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
      -buffer_name clkbuf_port_eco -net_name clkbuf_port_eco_net
    puts "eco: [get_full_name $pin] at [format %.1f $arrival] ps against a mean of [format %.1f $mean] ps, given one more clock buffer"
  }
}
foreach net [$block getNets] {
  if {[string match clkbuf_port_eco_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}

clock_slew_repair eco 70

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

# The full reroute moves slack by tens of picoseconds on long nets behind
# weak drivers (route-2: +1.5 ps before it, -10.1 ps after; a trial on the
# same database: +20.0 ps before, -25.6 ps after on a bank macro's write
# data). Time the new wires on an extraction and meet setup again by VT
# swaps alone, which leave the wires as they are. Extraction rewrites the
# wires in the database it reads (in run route-3 the saved block then broke
# the router's own rules in 30,000 places and lost 13 shapes in the GDS), so
# the routed block is saved first and the swaps are made on a fresh read of
# it.
global_connect
check_placement -verbose
save_stage $flow_build/7_eco_routed.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/7_eco_after.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow_build/7_eco_after.spef
}
report_corners eco_rerouted
set swaps [vt_swap_setup eco 10 5]
lappend swaps {*}[slew_swap eco 300 5]
report_corners eco

set routed [odb::dbDatabase_create]
odb::read_db $routed $flow_build/7_eco_routed.odb
set routed_block [[$routed getChip] getBlock]
foreach {name master} $swaps {
  [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $flow_build/7_eco.odb
puts "saved $flow_build/7_eco.odb with [expr {[llength $swaps] / 2}] swaps"
