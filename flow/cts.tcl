# Aniso clock tree

source flow/common.tcl
source flow/corners.tcl
source flow/scan_order.tcl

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
# and balances it against the register tree with delay buffers. Leaf
# clusters are held to 30 um and 16 sinks, and the clock nets to 45 ps of
# slew at SS, where the builder's own choice (clusters by buffer load alone)
# gave lane 0's A2 leaves 77 um of wire and 68 ps at TT after routing.
set_max_transition -clock_path 45 [all_clocks]
repair_clock_inverters
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr half

# The builder writes one double-spacing rule for each tree that it builds
# (54 in run route-7, on 114 trunk nets), each with a layer rule for every
# routing layer of the technology, the Pad layer above M9 too, where double
# spacing is 4 um. With those rules in the block the detailed router needed
# 31 GB and 111 minutes (route-7, against 16 GB and 49 minutes in route-4
# before the rules). On route-7's global-route database, run ndr-1 gave the
# trunk nets one rule and set every rule's Pad layer to the layer's own
# width and spacing, and the router's first pass went at the pace and size
# of route-4's; clearing the nets' rules while the rules stayed in the
# block did not. No signal or clock wire runs above M7.
proc merge_clock_rules {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pad [$tech findLayer Pad]
  set rules [$block getNonDefaultRules]
  if {![llength $rules]} {
    error "cts: the tree builder wrote no non-default rule"
  }
  set kept [lindex $rules 0]
  foreach rule $rules {
    if {$pad eq "NULL"} break
    set layer_rule [$rule getLayerRule $pad]
    if {$layer_rule ne "NULL"} {
      $layer_rule setWidth [$pad getWidth]
      $layer_rule setSpacing [$pad getSpacing]
    }
  }
  set moved 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    $net setNonDefaultRule $kept
    incr moved
  }
  puts "cts: $moved clock nets on rule [$kept getName] of [llength $rules], Pad layer at its own spacing in each"
}
merge_clock_rules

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
# its input from and up to `most - 1` nets above it (three by default),
# through tree buffers only, so that every candidate lies behind the same
# clock gate as the leaf.
proc candidate_nets {leaf_driver {most 4}} {
  set candidates {}
  set driver $leaf_driver
  while {[llength $candidates] < $most && $driver ne "NULL"} {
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
proc hang_buffers {hangs {routed 0}} {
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
    estimate_clock_wires $routed
    foreach hang $trying {
      lassign $hang buffer pin target candidates
      set arrival [clock_latency $pin]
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
  estimate_clock_wires $routed
}

# Median register clock arrival of clk at SS, in ps.
proc median_register_arrival {} {
  set arrivals [lsort -real [dict values [register_latencies clk ss]]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Estimate the wires after a change to the tree, on placement or, once the
# block has a global route, on the routes of the changed nets. The
# incremental router records the changes made between its start and end.
proc estimate_clock_wires {routed} {
  if {$routed} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# Split far sink groups off the leaves. For gated clocks of a hundred or so
# sinks the builder divides the sink region geometrically and does not
# cluster, so a few flops placed far from the rest share a leaf with them:
# lane 0's seven A2 slot flops sit near the slot flags, 100 um from the
# lane's channel, and their leaf read 68 ps at TT after routing. Along a
# leaf's longer side, a gap wider than half a lane column (17 um) parts its
# sinks and its driver into groups. The driver's group stays, and each other
# group gets a BUFx4 of its own at its centroid on the leaf net, so that the
# long wire ends at one buffer input and the clock pins see a short net.
# Feeding the buffer from the net above instead kept the level but put the
# long wire there: lane 0's A2 net above the leaf rose to 143 ps on
# placement estimates. The same holds on a net that also feeds buffers: the
# builder hung the pass-through's entry_valid flop, at the west edge, on a
# level-4 trunk net whose driver and other loads sit 90 to 130 um east, and
# its clock pin read 100 ps at SS on the global-route estimate (run cts-4).
# The driver and every load that is not a register stay as fixed points, and
# only groups of registers alone are split off. Clock gates stay too: the
# builder balanced each gated subtree against the rest, and a buffer in
# front of a gate moves all of its registers (with the gates split as well,
# from the same chains, the block read 20 ps worse setup before repair).
proc split_far_sinks {gap} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    set fixed {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {([$master isSequential] || [$master isBlock]) && ![string match ICG* [$master getName]]} {
        lappend sinks $iterm
      } else {
        lappend fixed $iterm
      }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    set points [list [list $dx $dy ""]]
    foreach iterm $fixed {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y ""]
    }
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $iterm]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set groups {}
    set group {}
    set last ""
    foreach point [lsort -integer -index $axis $points] {
      set position [lindex $point $axis]
      if {$last ne "" && $position - $last > $gap * $units} {
        lappend groups $group
        set group {}
      }
      lappend group $point
      set last $position
    }
    lappend groups $group
    if {[llength $groups] < 2} continue
    foreach group $groups {
      if {"" in [lmap point $group {lindex $point 2}]} continue
      set cx 0.0
      set cy 0.0
      foreach point $group {
        set cx [expr {$cx + [lindex $point 0]}]
        set cy [expr {$cy + [lindex $point 1]}]
      }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      set buffer [new_clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_split \
        [lmap point $group {lindex $point 2}] $cx $cy]
      [$buffer findITerm A] connect $net
      puts "cts: [llength $group] sinks of [$net getName] moved to [$buffer getName] at ([format %.1f [expr {$cx / $units}]], [format %.1f [expr {$cy / $units}]]) um"
      incr split
    }
  }
  puts "cts: $split far sink groups given a leaf buffer of their own"
}
split_far_sinks 17

# Reorder the scan chains on the tree's leaves. The chains were stitched by
# location after placement, before the tree, so many hops joined flops on
# different leaves and behind different clock gates, and their skew at FF
# made hold repair's largest share: in route-2, 5,820 of the 10,138 delay
# cells drove only scan inputs. Each chain now takes whole leaves where its
# count allows, the leaves behind one clock gate one after another, so a hop
# leaves its leaf only between leaves, and its gate only between gates. The
# 17 chains keep their ports, clocks and lengths. This comes before the port
# registers are balanced, which counts the flops at the chains' ends.
leaf_chain_orders chain_order
restitch_chains chain_order
write_chain_report chain_order $flow_build/reports/scan_chains_tree.txt $flow_build/4_cts.odb flow/cts.tcl

# Give each register file an LVT BUFx12 of its own beside its pins, which
# drives its two clock pins: with the leaf driver's size (BUFx8) the 18
# macro clock pins were the block's slowest, 69 to 72 ps at SS on the
# global-route estimate (runs route-4, cts-3). One more BUFx12 at the
# centroid of those buffers drives them all, and only its input hangs on the
# register tree, on the net whose arrival brings the macros' mean closest
# to the median flop arrival. Each macro buffer hung on a trunk net of its
# own brought a long wire onto that trunk, which slowed every flop below it
# and the macros already hung there: hung one at a time, with a whole-block
# estimate and timing update for each of four candidates, the macros took
# 33 of the tree stage's 73 minutes in run route-6 and ended 30 to 68 ps
# after the median register arrival once the port registers were balanced;
# hung together, a round of candidates at a time, they ended 24 to 38 ps
# early or 32 to 51 ps late (run cts-4).
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "cts: median register clock arrival [format %.1f [median_register_arrival]] ps before the macros"

set macro_nets {}
foreach {iterm name} $macro_clocks {
  dict lappend macro_nets [[$iterm getInst] getName] $iterm $name
}
set macro_hangs {}
foreach macro [dict keys $macro_nets] {
  set pins {}
  foreach {iterm name} [dict get $macro_nets $macro] {
    lappend pins $iterm
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set buffer [new_clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_macro $pins $x $y]
  lappend macro_hangs [list $buffer $macro/rclk]
}

# One BUFx12 at the centroid of the macro buffers drives all of them, and
# only its input hangs on the register tree, so the tree's nets carry one
# more load and one wire instead of nine. Its input tries the nets from the
# nearest leaf driver's input upward, one at a time, until the macros read
# early, and takes the one whose mean macro arrival comes nearest the median
# register arrival.
set cx 0
set cy 0
set macro_inputs {}
set macro_pins {}
foreach hang $macro_hangs {
  lassign $hang buffer pin
  lassign [[$buffer findITerm Y] getAvgXY] found x y
  set cx [expr {$cx + $x}]
  set cy [expr {$cy + $y}]
  lappend macro_inputs [$buffer findITerm A]
  lappend macro_pins $pin
}
set cx [expr {$cx / [llength $macro_hangs]}]
set cy [expr {$cy / [llength $macro_hangs]}]
set macro_root [new_clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_macro_root $macro_inputs $cx $cy]
set leaf_driver NULL
set best_distance inf
foreach leaf [leaf_nets [$block findNet [lindex $macro_clocks 1]]] {
  foreach driver [$leaf getITerms] {
    if {![$driver isOutputSignal]} continue
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
    if {$distance < $best_distance} {
      set leaf_driver [$driver getInst]
      set best_distance $distance
    }
  }
}
set candidates [candidate_nets $leaf_driver 1000]
set best_net NULL
set best_error inf
foreach net $candidates {
  [$macro_root findITerm A] connect $net
  estimate_parasitics -placement
  set median [median_register_arrival]
  set sum 0
  foreach pin $macro_pins {
    set sum [expr {$sum + [clock_latency $pin]}]
  }
  set mean [expr {$sum / [llength $macro_pins]}]
  puts [format "cts: macro driver on %s: mean macro arrival %.1f ps, median register arrival %.1f ps" [$net getName] $mean $median]
  if {abs($mean - $median) < $best_error} {
    set best_error [expr {abs($mean - $median)}]
    set best_net $net
  }
  [$macro_root findITerm A] disconnect
  # Each net up clocks the macros earlier, so none above this one can come
  # closer once the macros read early.
  if {$mean < $median} break
}
[$macro_root findITerm A] connect $best_net
estimate_parasitics -placement
set median [median_register_arrival]
foreach pin $macro_pins {
  puts [format "cts: %s at %.1f ps from the macro driver on %s, median register arrival %.1f ps" $pin \
    [clock_latency $pin] [$best_net getName] $median]
}

# Legalize the tree and macro buffers, then route the block globally, so
# that the port registers are balanced on routed clock wires. On placement
# estimates, route-4's tree left u_accum.g_lane[2].u_lane.u_flags.slot_done[85]
# within 35 ps of the mean and the routed block clocked it 70.6 ps late.
detailed_placement
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.1
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
report_clock_pin_slew cts_routed 55

# Balance the registers on port paths. The port budgets count from the mean
# register arrival, and sign-off allows a port register 5% of the period
# (58.8 ps) from it. Each one more than 25 ps off gets a clock buffer of its
# own beside it, hung on its own clock net or on one of the three nets above
# it in its branch of the tree, whichever comes closest to the mean. The
# branch stays behind the same clock gate and lies around the flop, so the
# new wires are short. Moving the flops onto the leaf of an on-time flop
# elsewhere loaded that leaf with long wires and broke the clock slew limit
# at its pins in route-2.
global_route -start_incremental
set mean [mean_clock_arrival clk ss]
set latencies [register_latencies clk ss]
set registers [port_registers]
set moved {}
set hangs {}
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach name $registers {
  if {[string match u_ring* $name]} continue
  set pin_name [get_full_name [get_pins $name/CLK]]
  if {[dict exists $latencies $pin_name]} {
    set arrival [dict get $latencies $pin_name]
  } else {
    set arrival [clock_latency $name/CLK]
  }
  if {abs($arrival - $mean) < 25} continue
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
  hang_buffers $hangs 1
}

# Legalize the new buffers and route their nets.
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "cts: [llength $registers] port registers, [expr {[llength $moved] / 2}] given a clock buffer toward the mean of [format %.1f $mean] ps"
foreach {name arrival} $moved {
  puts "cts: $name from [format %.1f $arrival] to [format %.1f [clock_latency $name/CLK]] ps"
}
report_clock_pin_slew cts_routed_ports 55

# Read the constraints again once the macros are on the tree, so that the
# port budgets count from the propagated clock arrival. The repairs below
# work on placement estimates, as before the global route.
read_constraints
estimate_parasitics -placement

report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
foreach corner {ss ff} {
  report_clock_latency -clocks {clk ring_clk} -scenes $corner
}
report_corners cts_tree
report_clock_pin_slew cts_tree 55

save_stage $flow_build/4_cts_tree.odb

# Repair setup at SS, then hold at both corners, each class of path to its
# own margin (doc/plan.rst, Hold; run hold-1): a scan hop on one leaf to
# 8 ps, above the 1st percentile of its shift to the global route (-4.5 ps),
# and every other register path to 15 ps, above that of the register class
# (-15.3 ps). The paths from the input ports are set aside here and left to
# the global-route stage: this stage balanced the port registers on a
# global route but repairs on placement estimates, which read the input
# paths low (the 1st percentile rose by 6.3 ps for ret_ and 17.0 ps for l1_
# at the global route), and in release 1.0 it put 1,452 delay cells on them,
# 512 on l1_in_data, whose paths then ended the flow 31.7 ps from a miss.
# Hold repair keeps 20 ps of setup slack on every path that it lengthens,
# so that its delay cells go on the short branches: with no setup margin,
# route-2 had three of them on a write-data path of the bank macro, which
# routing then took 10 ps below zero.
set cts_hold_margins {scan 8 register 15 port 15}
repair_timing -setup -setup_margin 10 -skip_last_gasp
free_hold_cells
set input_ports [all_inputs -no_clocks]
set_false_path -hold -from $input_ports
repair_hold_classes $cts_hold_margins 20
report_corners cts_hold_repair

# pad what repair left, then repair again
pad_hold_endpoints cts 0 80 HB4xp67_ASAP7_75t_L
repair_hold_classes $cts_hold_margins 20
unset_path_exceptions -hold -from $input_ports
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
report_clock_pin_slew cts 55

save_stage $flow_build/4_cts.odb
