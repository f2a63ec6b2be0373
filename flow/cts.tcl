# Aniso clock tree

source flow/common.tcl
source flow/corners.tcl

# The tree starts from the stitched chains, and stops without them.
set source_odb $flow_build/3_1_chains.odb
if {![file exists $source_odb]} {
  error "cts: $source_odb is missing; stitch the chains first"
}
puts "cts: starting from $source_odb"
load_corners $source_odb
set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree runs.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off their nets. The tree builder would put the
# register files on a macro tree of their own, clocked well ahead of the
# flops that they talk to, so they join the register tree after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks $iterm [$net getName]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins held off the tree"

# Build the tree. The builder puts the clock gates on a tree of their own
# and balances it against the register tree with delay buffers.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr none

# Collect the leaf nets below a clock net, following tree buffers but not
# clock gates. A net that feeds only clock gates sits high in the tree, so
# only flops make a net a leaf.
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} continue
      if {[$master isSequential]} {
        incr sinks
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Candidate nets for a hung clock buffer: the net that a leaf driver takes
# its input from and up to three nets above it, through tree buffers only,
# so that every candidate lies behind the same clock gate as the leaf.
proc candidate_nets {leaf_driver} {
  set candidates {}
  set driver $leaf_driver
  while {[llength $candidates] < 4 && $driver ne "NULL"} {
    set net [[$driver findITerm A] getNet]
    lappend candidates $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
  }
  return $candidates
}

# Put a new clock buffer beside a sink and move the given clock pins onto
# its output net. Its input is left free for hang_buffers.
proc new_clock_buffer {master prefix pins x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${prefix}_[llength [$block getInsts]]]
  set output [odb::dbNet_create $block [$buffer getName]_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $output
  }
  $buffer setLocation [expr {round($x) - [$master getWidth]}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Hang each new buffer on the candidate net that brings its sink's clock
# closest to the target. Each entry is {buffer sink_pin target candidates}.
# All buffers in the list try their first candidates together, then their
# second ones, and so on, with one parasitic estimate for each round, so a
# list should hold only buffers that barely load each other's candidates.
proc hang_buffers {hangs} {
  set best {}
  for {set round 0} {1} {incr round} {
    set trying {}
    foreach hang $hangs {
      lassign $hang buffer pin target candidates
      if {$round < [llength $candidates]} {
        [$buffer findITerm A] connect [lindex $candidates $round]
        lappend trying $hang
      }
    }
    if {![llength $trying]} break
    estimate_parasitics -placement
    foreach hang $trying {
      lassign $hang buffer pin target candidates
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      set error [expr {abs($arrival - $target)}]
      set name [$buffer getName]
      if {![dict exists $best $name] || $error < [lindex [dict get $best $name] 1]} {
        dict set best $name [list [lindex $candidates $round] $error $arrival]
      }
      [$buffer findITerm A] disconnect
    }
  }
  foreach hang $hangs {
    lassign $hang buffer pin target
    lassign [dict get $best [$buffer getName]] net error arrival
    [$buffer findITerm A] connect $net
    puts "cts: $pin clocked by [$buffer getName] from [$net getName] at [format %.1f $arrival] ps (target [format %.1f $target])"
  }
}

# Give each register file a clock buffer of its own beside its pins. Its
# input goes to the nearest register leaf's driving net or to one up to
# three levels above it, whichever brings the macro's clock closest to the
# median arrival at the flops. The nearest free leaves lie far from the
# macro row, so taking the leaf's own level clocked the macros about 80 ps
# late at SS, and hanging the pins on a leaf overloaded it. The macros are
# hung one at a time: their candidates are shared high-level nets, and
# trying them all together on the register tree's root delayed every flop.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match u_ring* [get_full_name $pin]]} continue
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts "cts: median register clock arrival [format %.1f $target] ps"

set macro_nets {}
foreach {iterm name} $macro_clocks {
  dict lappend macro_nets [[$iterm getInst] getName] $iterm $name
}
foreach macro [dict keys $macro_nets] {
  set pins {}
  foreach {iterm name} [dict get $macro_nets $macro] {
    lappend pins $iterm
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set leaf_driver NULL
  set best_distance inf
  foreach leaf [leaf_nets [$block findNet $name]] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set leaf_driver [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$leaf_driver ne "NULL"} {
    set master [$leaf_driver getMaster]
    set candidates [candidate_nets $leaf_driver]
  } else {
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set candidates [list [$block findNet $name]]
  }
  set buffer [new_clock_buffer $master clkbuf_macro $pins $x $y]
  hang_buffers [list [list $buffer $macro/rclk $target $candidates]]
}
estimate_parasitics -placement

# Find the flops on port paths by walking the netlist: forward from each
# data input through logic to a D pin, and back from each output to the
# flop that drives it. Scan ports are left out because the functional mode
# holds scan_en low.
set port_flops {}
set seen {}
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|ring_clk|scan_)} [$bterm getName]]} continue
  lappend nets [$bterm getNet]
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [$master getName]]} {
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
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_* [$bterm getName]]} continue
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

# Balance the registers on port paths. The port budgets count from the mean
# register arrival, and sign-off allows a port register 5% of the period
# from it. Each core one more than 35 ps off gets a clock buffer of its own
# beside it, hung on its own clock net or on one of the three nets above it
# in its branch of the tree, whichever comes closest to the mean. The branch
# stays behind the same clock gate and lies around the flop, so the new
# wires are short. Moving the flops onto the leaf of an on-time flop
# elsewhere loaded that leaf with long wires and broke the clock slew limit
# at its pins in route-2.
set mean [mean_clock_arrival clk ss]
set registers [dict keys $port_flops]
set moved {}
set hangs {}
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach name $registers {
  if {[string match u_ring* $name]} continue
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  if {abs($arrival - $mean) < 35} continue
  set iterm [[$block findInst $name] findITerm CLK]
  set net [$iterm getNet]
  set candidates [list $net]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend candidates {*}[lrange [candidate_nets [$driver getInst]] 0 2]
    }
  }
  lassign [$iterm getAvgXY] found x y
  set buffer [new_clock_buffer $port_master clkbuf_port [list $iterm] $x $y]
  lappend hangs [list $buffer $name/CLK $mean $candidates]
  lappend moved $name $arrival
}
if {[llength $hangs]} {
  hang_buffers $hangs
}
estimate_parasitics -placement
puts "cts: [llength $registers] port registers, [expr {[llength $moved] / 2}] given a clock buffer toward the mean of [format %.1f $mean] ps"
foreach {name arrival} $moved {
  set pin [get_pins $name/CLK]
  puts "cts: $name from [format %.1f $arrival] to [format %.1f [get_property $pin arrival_max_rise]] ps"
}

# Read the constraints again once the macros are on the tree, so that the
# port budgets count from the propagated clock arrival.
read_constraints
estimate_parasitics -placement

report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
foreach corner {ss ff} {
  report_clock_latency -clocks {clk ring_clk} -scenes $corner
}
report_corners cts_tree

# Legalize the tree buffers.
detailed_placement
estimate_parasitics -placement

save_stage $flow_build/4_cts_tree.odb

# Repair setup at SS, then hold at both corners. The hold margin covers the
# few picoseconds that a block loses when timed flat in its top. Hold repair
# keeps 20 ps of setup slack on every path that it lengthens, so that its
# delay cells go on the short branches: with no setup margin, route-2 had
# three of them on a write-data path of the bank macro, which routing then
# took 10 ps below zero.
repair_timing -setup -setup_margin 10 -skip_last_gasp
free_hold_cells
repair_timing -hold -hold_margin 10 -setup_margin 20
report_corners cts_hold_repair

# pad what repair left, then repair again
pad_hold_endpoints cts 0 80 HB4xp67_ASAP7_75t_L
repair_timing -hold -hold_margin 10 -setup_margin 20
detailed_placement
optimize_mirroring

# checks
global_connect
check_placement -verbose
check_constraints cts
estimate_parasitics -placement
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_corners cts

save_stage $flow_build/4_cts.odb
