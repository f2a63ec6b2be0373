# Unclocked spare flop filter test

# check_constraints drops tied spare clock pins from check_setup's list of
# unclocked register pins. Any other pin on the list must keep the whole
# list, and so must a spare whose clock pin is not tied.
source flow/common.tcl
read_db $::env(TEST_ODB)
set block [ord::get_db_block]
set failures 0

proc expect {name report kept} {
  global failures
  set result [spare_clocks_removed $report]
  set got [expr {[string trim $result] ne ""}]
  if {$got == $kept} {
    puts "spare clocks: $name: [expr {$kept ? "kept" : "dropped"}] as expected"
  } else {
    puts "spare clocks: $name: [expr {$got ? "kept" : "dropped"}], expected [expr {$kept ? "kept" : "dropped"}]"
    incr failures
  }
}

set spares {}
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [[$inst getMaster] isSequential]} {
    lappend spares [$inst getName]/CLK
  }
}
if {[llength $spares] < 2} {
  error "spare clocks: the database holds [llength $spares] spare flops"
}
set header "Warning: There are 2 unclocked register/latch pins."
expect "two tied spare clocks" "$header\n  [lindex $spares 0]\n  [lindex $spares 1]" 0
expect "a spare clock and a design flop" "$header\n  [lindex $spares 0]\n  u_core_reset.stage1/CLK" 1
expect "a spare clock and an unconstrained endpoint" \
  "Warning: There is 1 unclocked register/latch pin.\n  [lindex $spares 0]\nWarning: There is 1 unconstrained endpoint.\n  res_valid" 1

# Take one spare flop's clock pin off its tie.
set name [lindex [split [lindex $spares 1] /] 0]
set inst [$block findInst $name]
$inst setDoNotTouch 0
[[$inst findITerm CLK] getNet] setDoNotTouch 0
[$inst findITerm CLK] disconnect
expect "a spare clock off its tie" "$header\n  [lindex $spares 0]\n  [lindex $spares 1]" 1

if {$failures} {
  puts "spare clocks: FAIL ($failures cases)"
  exit 1
}
puts "spare clocks: PASS"
