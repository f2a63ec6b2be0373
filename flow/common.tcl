# Aniso flow setup shared by the stages

set flow_build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/aniso.func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $flow_build/reports

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# physical views
proc read_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
}

suppress_message STA 1212

# Read the slow corner, LVT and SLVT. The RVT buffer library is read only for
# the port driver that the constraints name.
proc read_timing {} {
  global lib_dir
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

# Keep RVT, the platform's weak cells and every SLVT sequential cell out of
# repair, so that flops and clock gates stay LVT.
proc apply_dont_use {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */*_ASAP7_75t_R}]
  set_dont_use [get_lib_cells {*/DFFHQx4* */DFFL* */DFFASR* */SDFL* */DHL* */DLL* */ICG*}]
  set_dont_use [get_lib_cells {*/SDFH*_SL */DFFHQN*_SL}]
}

# Read the constraints so that a name that matches nothing stops the stage.
proc read_constraints {} {
  global flow_sdc
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::flow_loose_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [::flow_loose_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraints: COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $flow_sdc} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::flow_loose_$command $command
  }
  if {$status} {
    error "reading $flow_sdc failed: $message"
  }
}

# Drop the spare flops' clock pins from check_setup's list of unclocked
# register pins. They are tied low on purpose and take no clock until an
# ECO puts them on a leaf. A listed pin that is not such a tied spare clock
# keeps the whole list in the report.
proc spare_clocks_removed {report} {
  set kept {}
  set listed {}
  set header ""
  foreach line [concat [split $report \n] [list ""]] {
    if {[regexp {unclocked register/latch pins?\.$} $line]} {
      set header $line
      continue
    }
    if {$header ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
      lappend listed $pin
      continue
    }
    if {$header ne ""} {
      set others 0
      foreach pin $listed {
        if {![spare_clock_tied $pin]} {
          incr others
        }
      }
      if {$others} {
        lappend kept $header
        foreach pin $listed {
          lappend kept "  $pin"
        }
      }
      set header ""
      set listed {}
    }
    lappend kept $line
  }
  return [string trimright [join $kept \n]]
}

proc spare_clock_tied {pin} {
  if {![regexp {^(spare_c[^/]*)/CLK$} $pin -> name]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  return [tie_driven [[$inst findITerm CLK] getNet] TIELO*]
}

proc tie_driven {net {pattern TIE*}} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Stop on anything that check_setup reports: an unconstrained endpoint, an
# unclocked register, a port without a delay or a combinational loop.
proc check_constraints {stage} {
  global flow_build
  sta::redirect_string_begin
  check_setup -verbose
  set report [spare_clocks_removed [sta::redirect_string_end]]
  set file [open $flow_build/reports/$stage.check_setup.txt w]
  puts -nonewline $file $report
  close $file
  if {[string trim $report] ne ""} {
    puts $report
    error "$stage: check_setup is not clean"
  }
  puts "$stage: check_setup clean"
}

# Load a stage's database with its views and constraints.
proc load_stage {odb} {
  global platform
  read_db $odb
  read_timing
  apply_dont_use
  read_constraints
  # Signals route on M2 to M7. M1 carries the cell pins and rails, and M8
  # and M9 are left to the power grid.
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    source $platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}

# spare cells, by the name that flow/spares.tcl gives them
proc is_spare {inst} {
  return [string match spare_c* [$inst getName]]
}

proc save_stage {odb} {
  write_db $odb
  puts "saved $odb"
}

# Stop on an illegal macro: outside the core, off the manufacturing grid,
# overlapping another macro, or with a signal pin off its layer's tracks.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        set grid_tracks [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
          set tracks [$grid_tracks getGridY]
        } else {
          set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set tracks [$grid_tracks getGridX]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
          lappend faults "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        }
      }
    }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "illegal macro placement: [llength $faults] faults"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Stop on a supply pin without a net or a grid that leaves shapes or
# instances unconnected.
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supply pins without a net: [llength $faults], first [lindex $faults 0]"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "the $net grid is not connected"
    }
  }
  puts "supplies: every supply pin is on the grid"
}
