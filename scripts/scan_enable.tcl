# Scan enable timing in the shift mode
#
#   make scan-enable          placed database, SS, placement estimate
#   make scan-enable-final    released database, SS and FF, its extraction
#
# or by hand, in a session of the shift mode (FLOW_OPENROAD_MODE):
#
#   env SCAN_EN_ODB=build/flow/8_metal_final.odb SCAN_EN_SPEF=build/flow/8_metal.spef \
#       SCAN_EN_CORNERS="ss ff" SCAN_EN_OUT=build/flow/reports/scan_enable \
#       FLOW_MODE=shift FLOW_SDC=constraints/aniso.shift.sdc openroad -exit scripts/scan_enable.tcl
#
# The tester drops scan_en after the last shift edge, and the capture edge
# follows one shift period later, so the enable's paths need setup and hold
# like any input's. This check finds, at each corner, the timed paths from
# the scan_en port to the SE pin of every scan flop and every clock gate
# (spare cells, whose SE is tied, aside), for setup and for hold. It fails
# when one of those pins has no timed path from scan_en for either check:
# a constant on scan_en, a false path or a broken net leaves it untimed.
# It writes SCAN_EN_OUT.tsv (each pin with its setup and hold slack from
# scan_en at each corner) and prints the worst slack of each check; the
# verdict on the slacks themselves is sign-off's.
#
# With SCAN_EN_CASE=1 it first holds scan_en at 1 by case analysis, as the
# shift constraints once did; the target runs it so as its self-test, which
# must fail.

source flow/common.tcl
source flow/corners.tcl
suppress_message STA 1010

foreach name {SCAN_EN_ODB SCAN_EN_SPEF SCAN_EN_CORNERS SCAN_EN_OUT FLOW_MODE} {
  if {![info exists ::env($name)]} {
    error "scan_enable: $name is not set"
  }
}
if {$::env(FLOW_MODE) ne "shift" || ![regexp {\.shift\.sdc$} $flow_sdc]} {
  error "scan_enable: the session must read the shift mode's constraints, not mode $::env(FLOW_MODE) with $flow_sdc"
}
set odb $::env(SCAN_EN_ODB)
set spef $::env(SCAN_EN_SPEF)
set corners $::env(SCAN_EN_CORNERS)
set out $::env(SCAN_EN_OUT)
set held [expr {[info exists ::env(SCAN_EN_CASE)] && $::env(SCAN_EN_CASE) eq "1"}]
if {$spef ne "placement" && ![file exists $spef]} {
  error "scan_enable: $spef is missing"
}
file mkdir [file dirname $out]

if {$spef ne "placement"} {
  set ::clock_tree_built 1
}
load_corners $odb $corners
if {$spef eq "placement"} {
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
if {$held} {
  set_case_analysis 1 [get_ports scan_en]
  puts "scan_enable: self-test, scan_en held at 1 by case analysis"
}
puts "scan_enable: $odb, parasitics $spef, constraints $flow_sdc"

# the SE pins of the scan flops and clock gates, spares aside
set targets {}
set target_pins {}
set kinds [dict create]
set spares 0
foreach pin [get_pins -hierarchical */SE] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match SDFH* $master]} {
    set kind flop
  } elseif {[string match ICG* $master]} {
    set kind gate
  } else {
    continue
  }
  if {[string match spare_* [get_full_name $cell]]} {
    incr spares
    continue
  }
  set name [get_full_name $pin]
  lappend targets $name
  lappend target_pins $pin
  dict set kinds $name $kind
}
set flops [llength [lsearch -all [dict values $kinds] flop]]
set gates [llength [lsearch -all [dict values $kinds] gate]]
puts "scan_enable: $flops scan flop SE pins, $gates clock gate SE pins, $spares spare scan flops left out"
if {$flops == 0 || $gates == 0} {
  puts "scan_enable: FAIL, no scan flop or no clock gate found"
  exit 1
}

# timed paths from scan_en to each target, per corner and check
set slack [dict create]
set untimed {}
set worst [dict create]
foreach corner $corners {
  foreach check {setup hold} delay {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -to $target_pins -path_delay $delay -scenes $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set reached 0
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      if {![dict exists $kinds $pin]} continue
      set value [expr {[$end slack] * 1e12}]
      if {![dict exists $slack $pin $corner $check] || $value < [dict get $slack $pin $corner $check]} {
        dict set slack $pin $corner $check $value
      }
    }
    set missing 0
    set worst_value ""
    set worst_pin ""
    foreach pin $targets {
      if {![dict exists $slack $pin $corner $check]} {
        incr missing
        if {[llength $untimed] < 10} {
          lappend untimed "$corner $check $pin"
        }
        continue
      }
      incr reached
      set value [dict get $slack $pin $corner $check]
      if {$worst_value eq "" || $value < $worst_value} {
        set worst_value $value
        set worst_pin $pin
      }
    }
    dict set worst $corner $check [list $worst_value $worst_pin $missing]
    if {$worst_value eq ""} {
      puts [format "scan_enable: %s %s: %d of %d SE pins timed from scan_en" $corner $check $reached [llength $targets]]
    } else {
      puts [format "scan_enable: %s %s: %d of %d SE pins timed from scan_en, worst slack %.2f ps at %s (%s)" \
        $corner $check $reached [llength $targets] $worst_value $worst_pin [dict get $kinds $worst_pin]]
    }
    # the worst clock gate apart, since the gates close a clock
    set gate_worst ""
    foreach pin $targets {
      if {[dict get $kinds $pin] ne "gate" || ![dict exists $slack $pin $corner $check]} continue
      set value [dict get $slack $pin $corner $check]
      if {$gate_worst eq "" || $value < [lindex $gate_worst 0]} {
        set gate_worst [list $value $pin]
      }
    }
    if {$gate_worst ne ""} {
      puts [format "scan_enable: %s %s: worst clock gate %.2f ps at %s" $corner $check {*}$gate_worst]
    }
  }
}

set table [open $out.tsv w]
set header "pin\tkind"
foreach corner $corners {
  append header "\t${corner}_setup_ps\t${corner}_hold_ps"
}
puts $table $header
foreach pin $targets {
  set row "$pin\t[dict get $kinds $pin]"
  foreach corner $corners {
    foreach check {setup hold} {
      if {[dict exists $slack $pin $corner $check]} {
        append row [format "\t%.2f" [dict get $slack $pin $corner $check]]
      } else {
        append row "\tuntimed"
      }
    }
  }
  puts $table $row
}
close $table

set missing_total 0
dict for {corner checks} $worst {
  dict for {check entry} $checks {
    incr missing_total [lindex $entry 2]
  }
}
if {$missing_total} {
  foreach line $untimed {
    puts "scan_enable: untimed: $line"
  }
  puts "scan_enable: FAIL, $missing_total pin checks have no timed path from scan_en"
  exit 1
}
puts "scan_enable: PASS, every SE pin is timed from scan_en for setup and hold at [join $corners {, }]"
