# Aniso scan chain ordering, shared by the stitching after placement
# (flow/chains.tcl) and the reorder on the clock tree's leaves (flow/cts.tcl)

set scan_core_chains 16
set scan_ring_chain 16
set scan_stage1_pattern {(^|\.)stage1(\\\[[0-9]+\\\])?(\$|$)}

# Follow a clock pin back through buffers, inverters and clock gates to the
# port that drives it. An empty result means some other cell drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order points {item x y} in a serpentine of upright columns from west to
# east. The column width is sqrt(3 / density), which balances the mean step
# across a column against the step along it.
proc serpentine_points {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set density [expr {[llength $points] / double($width) / $height}]
  set column_width [expr {max(1.0, sqrt(3.0 / $density))}]
  set x0 [lindex $xs 0]
  set keyed {}
  foreach point $points {
    lassign $point item x y
    set column [expr {int(($x - $x0) / $column_width)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $x $item]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

proc serpentine {insts} {
  set points {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend points [list $inst $x $y]
  }
  return [serpentine_points $points]
}

# Collect the scan flops by clock port, into the array named by var. Clock
# gates and macros are sequential but take no part in the chains.
proc scan_flops {var} {
  upvar $var flops
  set flops(clk) {}
  set flops(ring_clk) {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[is_spare $inst]} continue
    if {![string match SDFH* [$master getName]]} {
      error "chains: [$inst getName] is [$master getName], not a scan flop"
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk ring_clk}} {
      error "chains: the clock of [$inst getName] traces to '$port', not to clk or ring_clk"
    }
    lappend flops($port) $inst
  }
}

# Keep a synchronizer's first stage off the end of a chain, because its
# output can be metastable and would drive a scan output directly. The
# last other flop of the chain moves to the end in its place.
proc keep_stage1_off_end {chain order} {
  set position [llength $order]
  while {[incr position -1] >= 0 && [regexp $::scan_stage1_pattern [[lindex $order $position] getName]]} {}
  if {$position < 0} {
    error "chains: chain $chain holds only synchronizer first stages"
  }
  set flop [lindex $order $position]
  return [concat [lreplace $order $position $position] [list $flop]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Write the chain description of the orders in the array named by var. Every
# SDFH stores SI and drives QN, so each flop inverts once and the port
# buffers invert nothing.
proc write_chain_report {var file_name odb stage} {
  upvar $var order
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $file_name w]
  puts $report "# Scan chains of aniso in $odb, written by $stage"
  puts $report "# chain N clock C length L inversions I wire_um W, then the flops from scan_in\[N\] to scan_out\[N\]"
  puts [format "%-6s %-9s %7s %11s %9s" chain clock length inversions wire_um]
  for {set chain 0} {$chain <= $::scan_ring_chain} {incr chain} {
    set clock [expr {$chain == $::scan_ring_chain ? "ring_clk" : "clk"}]
    set length [llength $order($chain)]
    set point [centre [$block findInst scan_in_buffer_$chain]]
    set wire 0.0
    foreach flop $order($chain) {
      set next [centre $flop]
      set wire [expr {$wire + (abs([lindex $point 0] - [lindex $next 0]) + abs([lindex $point 1] - [lindex $next 1])) / double($dbu)}]
      set point $next
    }
    set output_buffer [[driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
    set next [centre $output_buffer]
    set wire [expr {$wire + (abs([lindex $point 0] - [lindex $next 0]) + abs([lindex $point 1] - [lindex $next 1])) / double($dbu)}]
    puts $report [format "chain %d clock %s length %d inversions %d wire_um %.1f" $chain $clock $length $length $wire]
    foreach flop $order($chain) {
      puts $report "  [$flop getName]"
    }
    puts [format "%-6d %-9s %7d %11d %9.1f" $chain $clock $length $length $wire]
  }
  close $report
  puts "chains: wrote $file_name"
}

# The clock gate that a clock pin lies behind: the first ICG up the tree
# through buffers and inverters, or the clock port for an ungated pin.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc mean_centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set n [llength $insts]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# Order pieces, each a list of flops on one leaf net, so that the pieces
# behind one clock gate follow each other: the gates' groups from west to
# east by their centres, the pieces of a group in a serpentine of their
# centres, and the flops of a piece in a serpentine of their own.
proc order_pieces {pieces} {
  set groups [dict create]
  foreach piece $pieces {
    dict lappend groups [clock_gate_of [[lindex $piece 0] findITerm CLK]] $piece
  }
  set keyed {}
  foreach gate [dict keys $groups] {
    set flops [concat {*}[dict get $groups $gate]]
    lassign [mean_centre $flops] x y
    lappend keyed [list $gate $x $y]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order {}
  foreach entry $keyed {
    set points {}
    set index 0
    set group [dict get $groups [lindex $entry 0]]
    foreach piece $group {
      lassign [mean_centre $piece] x y
      lappend points [list $index $x $y]
      incr index
    }
    foreach index [serpentine_points $points] {
      lappend order {*}[serpentine [lindex $group $index]]
    }
  }
  return $order
}

# Order the chains on the clock tree's leaves, into the array named by var.
# The clk flops' leaves are taken from south to north by their centres into
# 16 bands of the same counts as the stitching after placement, a leaf that
# crosses a band's count being parted by height, and each band is ordered
# by order_pieces. Chain 16 takes the ring_clk flops the same way.
proc leaf_chain_orders {var} {
  upvar $var order
  scan_flops flops
  foreach clock {clk ring_clk} {
    set leaves($clock) [dict create]
    foreach inst $flops($clock) {
      dict lappend leaves($clock) [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }
  set keyed {}
  foreach leaf [dict keys $leaves(clk)] {
    set insts [dict get $leaves(clk) $leaf]
    lassign [mean_centre $insts] x y
    set by_height {}
    foreach inst $insts {
      lassign [centre $inst] ix iy
      lappend by_height [list $inst $ix $iy]
    }
    set by_height [lsort -integer -index 1 $by_height]
    set by_height [lsort -integer -index 2 $by_height]
    lappend keyed [list [lmap entry $by_height {lindex $entry 0}] $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set total [llength $flops(clk)]
  set chain 0
  set pieces {}
  set count 0
  foreach entry $keyed {
    set insts [lindex $entry 0]
    while {[llength $insts]} {
      set size [expr {($chain + 1) * $total / $::scan_core_chains - $chain * $total / $::scan_core_chains}]
      set take [expr {min($size - $count, [llength $insts])}]
      lappend pieces [lrange $insts 0 [expr {$take - 1}]]
      set insts [lrange $insts $take end]
      incr count $take
      if {$count == $size} {
        set order($chain) [order_pieces $pieces]
        incr chain
        set pieces {}
        set count 0
      }
    }
  }
  if {$chain != $::scan_core_chains} {
    error "chains: the leaves filled $chain chains, not $::scan_core_chains"
  }
  set order($::scan_ring_chain) [order_pieces [dict values $leaves(ring_clk)]]
  for {set chain 0} {$chain <= $::scan_ring_chain} {incr chain} {
    set order($chain) [keep_stage1_off_end $chain $order($chain)]
  }
}

# Connect each chain in the order given: scan_in[N]'s buffer to the first
# SI, each QN to the next SI, and the last QN to scan_out[N]'s buffer.
# Count the hops between flops that stay on one leaf net and that stay
# behind one clock gate.
proc restitch_chains {var} {
  upvar $var order
  set block [ord::get_db_block]
  set hops 0
  set same_leaf 0
  set same_gate 0
  for {set chain 0} {$chain <= $::scan_ring_chain} {incr chain} {
    set previous [$block findNet scan_in_buffered_$chain]
    if {$previous eq "NULL"} {
      error "chains: scan_in_buffered_$chain is missing"
    }
    set last ""
    foreach flop $order($chain) {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [[$flop findITerm QN] getNet]
      if {$qn eq "NULL"} {
        error "chains: [$flop getName] has no QN net"
      }
      if {$last ne ""} {
        incr hops
        set clock [$flop findITerm CLK]
        set last_clock [$last findITerm CLK]
        incr same_leaf [expr {[$clock getNet] eq [$last_clock getNet]}]
        incr same_gate [expr {[clock_gate_of $clock] eq [clock_gate_of $last_clock]}]
      }
      set previous $qn
      set last $flop
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "chains: scan_out\[$chain\] is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  }
  puts "chains: $hops hops between flops, $same_leaf on one leaf net, $same_gate behind one clock gate"
  return [list $hops $same_leaf $same_gate]
}
