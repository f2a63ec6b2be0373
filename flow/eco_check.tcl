# Aniso timing check after the ECO round

source flow/common.tcl
source flow/corners.tcl

# Time the ECO block on its extraction at every sign-off corner in one mode.
# The platform gives one set of RC rules, so one extraction serves all three.
# The session's mode and its constraints come from one setting
# (FLOW_OPENROAD_MODE in flow/flow.mk). A session that has read another
# mode's file stops here, before it prints a figure.
set ::clock_tree_built 1
if {![info exists ::env(FLOW_MODE)]} {
  error "eco_check: FLOW_MODE is not set"
}
set mode $::env(FLOW_MODE)
if {![regexp "\\.${mode}\\.sdc\$" $flow_sdc]} {
  puts "eco_check: $mode FAIL, the session read $flow_sdc, not the $mode mode's constraints"
  exit 1
}
puts "eco_check: $mode mode, constraints $flow_sdc"
set corners {ss tt ff}
set source_odb [expr {[info exists ::env(ECO_CHECK_SOURCE)] ? $::env(ECO_CHECK_SOURCE) : "$flow_build/7_eco.odb"}]
set spef [expr {[info exists ::env(ECO_CHECK_SPEF)] ? $::env(ECO_CHECK_SPEF) : "$flow_build/7_eco.spef"}]
load_corners $source_odb $corners
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_corners eco_check_$mode $corners
report_clock_pin_slew eco_check_$mode 55

set misses {}
foreach corner $corners {
  set setup [worst_slack_ps max $corner]
  set hold [worst_slack_ps min $corner]
  puts [format "eco_check: %s %s setup %s ps, hold %s ps" $mode $corner $setup $hold]
  foreach check {setup hold} slack [list $setup $hold] {
    if {$slack ne "INF" && $slack < 0} {
      lappend misses "$check $corner [format %.1f $slack] ps"
    }
  }
}
# Pins over the libraries' slew and capacitance limits at any corner.
set slew_over [sta::max_slew_violation_count]
set capacitance_over [sta::max_capacitance_violation_count]
puts "eco_check: $mode $slew_over pins over their slew limit, $capacitance_over over their capacitance limit"
if {$slew_over || $capacitance_over} {
  lappend misses "$slew_over slew and $capacitance_over capacitance violations"
}
if {[llength $misses]} {
  puts "eco_check: $mode FAIL, [join $misses {, }]"
  exit 1
}
puts "eco_check: $mode PASS"
