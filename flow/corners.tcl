# Aniso two-corner timing

# Read one corner's libraries, LVT and SLVT, with the RVT buffers that the
# constraints' port driver names.
proc read_corner_libraries {corner} {
  global lib_dir
  set suffix [string toupper $corner]
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${suffix}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# Load the slow and the fast corner together, so that repair sees setup at
# SS and hold at FF in one pass.
proc load_corners {odb {corners {ss ff}}} {
  global platform
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_libraries $corner
  }
  read_db $odb
  apply_dont_use
  read_constraints
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc report_corners {stage {corners {ss ff}}} {
  foreach corner $corners {
    puts "$stage: worst paths at $corner"
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

# Let hold repair use the LVT delay cells, which the platform's dont-use list
# bars with its other weak cells. They give the most delay per cell.
proc free_hold_cells {} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
}

# Put a delay cell in front of each endpoint that still misses hold at
# either corner. Hold repair leaves a driver alone when any of its loads is
# short of setup slack, as at a flop's QN that feeds its own logic and the
# next flop's scan input. The new cell drives the endpoint alone, so the
# next repair pass can lengthen that branch. Endpoints with less than
# min_setup of setup slack are left as they are.
proc pad_hold_endpoints {stage hold_margin min_setup cell} {
  set pins {}
  foreach corner {ss ff} {
    foreach end [find_timing_paths -path_delay min -scenes $corner \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [$end pin]
      if {[$pin is_top_level_port]} continue
      dict set pins [get_full_name $pin] 1
    }
  }
  set padded 0
  set skipped 0
  foreach name [dict keys $pins] {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $min_setup} {
      incr skipped
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name ${stage}_hold_pad -net_name ${stage}_hold_pad_net
    incr padded
  }
  puts "$stage: padded $padded hold endpoints with $cell, left $skipped short of setup"
  return $padded
}

# Report the worst slew at the registers' and macros' clock pins at SS, and
# how many pins are above the given level. Sign-off holds them to 60 ps at
# TT, where a wire-dominated leaf keeps about 95% of its SS slew.
proc report_clock_pin_slew {stage level} {
  set worst 0
  set worst_pin ""
  set over 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_spare $inst]} continue
    if {[$master isBlock]} {
      set names {rclk wclk}
    } elseif {[$master isSequential]} {
      set names {CLK}
    } else {
      continue
    }
    foreach name $names {
      set pin [get_pins -quiet [$inst getName]/$name]
      if {$pin eq ""} continue
      incr count
      set slew [get_property $pin slew_max]
      if {$slew > $level} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts "$stage: worst clock-pin slew [format %.1f $worst] ps at $worst_pin, $over of $count pins above $level ps"
}

# Worst slack in ps over every path group at one corner, or INF.
proc worst_slack_ps {delay corner} {
  set worst INF
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Find the flops on port paths by walking the netlist: forward from each
# data input through logic to a D or SI pin, and back from each output to
# the flop that drives it. The scan ports count too, since sign-off times
# them in the functional mode as well: route-4's latest port register,
# lane 2's slot_done[85], is the last flop of chain 5 and drives scan_out[5]
# through one buffer. Only scan_en, which reaches every flop, is left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set port_flops {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk scan_en}} continue
    lappend nets [$bterm getNet]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {[[$iterm getMTerm] getName] in {D SI} && [string match SDFH* [$master getName]]} {
          dict set port_flops [$inst getName] 1
        }
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    lappend nets [$bterm getNet]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        if {[string match SDFH* [$master getName]]} {
          dict set port_flops [$inst getName] 1
        }
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $port_flops]
}

# Clock latency of register clock pins at one corner, in ps, as sign-off
# measures it for port skew: midway between the early and the late arrival.
# The late arrival alone reads about 17 ps later at SS with the 5% derates,
# which left port registers late that the stages had judged on time.
proc clock_latency {pin_name {corner ss}} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $found {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  error "clock_latency: $pin_name has no clock arrival at $corner"
}

# Clock latencies of every register of one clock at one corner, in ps, by
# pin name.
proc register_latencies {clock {corner ss}} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set found {}
  if {![dict exists $all $clock]} {
    return $found
  }
  dict for {pin corners} [dict get $all $clock] {
    if {[dict exists $corners $corner]} {
      dict set found [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return $found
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

# Net driver instance, or an empty string.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The stronger master that round 1 gives a clock net's driver: a BUFx4 or
# BUFx8 becomes a BUFx12, and a BUFx12 its SLVT twin, which has the same
# layout. Empty for a net driven by a port or by any other cell.
proc stronger_clock_driver {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^BUFx(4|8)_ASAP7_75t_L$} $master]} {
    return BUFx12_ASAP7_75t_L
  } elseif {$master eq "BUFx12_ASAP7_75t_L"} {
    return BUFx12_ASAP7_75t_SL
  }
  return ""
}

# Clock net slew. Each clock net whose worst sink slew at SS is above the
# limit gets a stronger driver: a BUFx4 or
# BUFx8 becomes a BUFx12, and a BUFx12 its SLVT twin, which has the same
# layout. The swap goes through the database, because insert_buffer stops
# with EST-0104 after a replace_cell in the same session.
proc clock_slew_repair {stage limit} {
  set block [ord::get_db_block]
  set fixed 0
  set left 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst [net_load_slew $net]
    if {$worst <= $limit} continue
    set driver [net_driver $net]
    set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
    set new [stronger_clock_driver $net]
    if {$new eq ""} {
      puts "$stage: clock net [$net getName] at [format %.1f $worst] ps, driver $master left as it is"
      incr left
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster $new]
    puts "$stage: clock net [$net getName] at [format %.1f $worst] ps, driver [$driver getName] from $master to $new"
    incr fixed
  }
  puts "$stage: $fixed clock drivers strengthened for sink slew above $limit ps at SS, $left left"
}

# Read the constraints with every minimum input delay the given number of
# ps earlier, which asks hold repair for that much more margin on the paths
# from the input ports; sign-off and the views read the constraints as they
# are. Each such delay must have its value just before its port list.
proc read_constraints_shifted {input_hold_shift} {
  rename set_input_delay ::flow_plain_set_input_delay
  proc set_input_delay {args} [string map [list SHIFT $input_hold_shift] {
    if {"-min" in $args} {
      set value [lindex $args end-1]
      if {![string is double -strict $value]} {
        error "constraints: set_input_delay $args has no value before its ports"
      }
      set args [lreplace $args end-1 end-1 [expr {$value - SHIFT}]]
    }
    ::flow_plain_set_input_delay {*}$args
  }]
  set status [catch {read_constraints} message]
  rename set_input_delay {}
  rename ::flow_plain_set_input_delay set_input_delay
  if {$status} {
    error $message
  }
}

# The SI pins whose scan hop stays on one clock leaf net: the flop that
# drives the pin, through any buffers and delay cells, is clocked by the
# same net. Their clocks arrive together, so routing moves their hold
# little (doc/plan.rst, Hold).
proc same_leaf_scan_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set source NULL
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[regexp {^(HB|BUF)} [[$cell getMaster] getName]]} {
        set net [[$cell findITerm A] getNet]
        continue
      }
      set source $cell
      break
    }
    if {$source eq "NULL" || ![string match SDFH* [[$source getMaster] getName]]} continue
    if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      set name [string map {\\ {}} [$inst getName]]/SI
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "same_leaf_scan_pins: the timer has no pin $name"
      }
      lappend pins $pin
    }
  }
  return $pins
}

# Repair hold at both corners to a margin for each class of path, since the
# classes lose different amounts to routing (doc/plan.rst, Hold). margins
# is a dict of scan (a scan hop on one leaf net), register (from a register
# or macro to any other pin) and port (from an input port); the scan margin
# must be the smallest and the port margin the largest. The first pass
# repairs every endpoint to the scan margin. The second sets the paths into
# the one-leaf SI pins aside for that pass only and repairs the rest to the
# register margin, with the minimum input delays read earlier by the port
# margin's excess, so that the paths from the ports reach theirs. The
# constraints are then read as they are.
proc repair_hold_classes {margins setup_margin} {
  set scan [dict get $margins scan]
  set register [dict get $margins register]
  set port [dict get $margins port]
  if {$scan > $register || $register > $port} {
    error "repair_hold_classes: margins must rise from scan to register to port: $margins"
  }
  repair_timing -hold -hold_margin $scan -setup_margin $setup_margin
  set scan_pins [same_leaf_scan_pins]
  puts "repair_hold_classes: [llength $scan_pins] scan inputs on one leaf net at $scan ps, the rest at $register ps, input ports at $port ps"
  read_constraints_shifted [expr {$port - $register}]
  set_false_path -hold -to $scan_pins
  repair_timing -hold -hold_margin $register -setup_margin $setup_margin
  unset_path_exceptions -hold -to $scan_pins
  read_constraints
}
