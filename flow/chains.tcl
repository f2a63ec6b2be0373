# Aniso scan chain stitching

source flow/common.tcl
source flow/scan_order.tcl
load_stage $flow_build/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains $scan_core_chains
set ring_chain $scan_ring_chain

scan_flops flops
puts "chains: [llength $flops(clk)] flops on clk, [llength $flops(ring_clk)] on ring_clk"

# Split the clk flops into bands of equal count from south to north. Each
# band spans the core from west to east, so its chain starts near the scan
# inputs on the west edge and ends near the scan outputs on the east edge.
set by_height {}
foreach inst $flops(clk) {
  lassign [centre $inst] x y
  lappend by_height [list $inst $x $y]
}
set by_height [lsort -integer -index 1 $by_height]
set by_height [lsort -integer -index 2 $by_height]
set total [llength $by_height]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set order($chain) [serpentine [lmap entry [lrange $by_height $first $last] {lindex $entry 0}]]
}
set order($ring_chain) [serpentine $flops(ring_clk)]

for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set order($chain) [keep_stage1_off_end $chain $order($chain)]
}
set first_stages 0
foreach clock {clk ring_clk} {
  foreach flop $flops($clock) {
    incr first_stages [regexp $scan_stage1_pattern [$flop getName]]
  }
}
puts "chains: $first_stages synchronizer first stages, none at a chain's end"

# pin location
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a new port buffer at its pin, pulled into the core. Detailed
# placement legalizes it later.
proc add_port_buffer {name bterm} {
  global db block
  set core [$block getCoreArea]
  lassign [pin_centre $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove a tie cell together with its output net.
proc remove_tie {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
}

# Stitch each chain. A scan input gets a buffer at its pin. Each SI then
# moves from the flop's own QN to the QN of the flop before it.
set added 0
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set buffer [add_port_buffer scan_in_buffer_$chain $input]
  [$buffer findITerm A] connect [$input getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous
  incr added
  foreach flop $order($chain) {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set last_qn($chain) $previous
}

# Drive each scan output from its chain's last QN. Placement left a port
# buffer whose input is the RTL's constant, so the tie cell goes and the
# buffer stays. A port that the tie cell drives directly gets a new buffer.
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  set driver [driver_of [$output getNet]]
  if {$driver eq "NULL"} {
    error "chains: scan_out\[$chain\] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    set port_net [$output getNet]
    remove_tie $inst
    set buffer [add_port_buffer scan_out_buffer_$chain $output]
    [$buffer findITerm Y] connect $port_net
    incr added
  } elseif {[string match BUF* $master]} {
    set buffer $inst
    set tie [driver_of [[$buffer findITerm A] getNet]]
    if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      error "chains: the buffer of scan_out\[$chain\] is not driven by a tie cell"
    }
    [$buffer findITerm A] disconnect
    remove_tie [$tie getInst]
  } else {
    error "chains: scan_out\[$chain\] is driven by $master"
  }
  [$buffer findITerm A] connect $last_qn($chain)
}
puts "chains: added $added port buffers"

# check that no SI is left on its own QN
foreach clock {clk ring_clk} {
  foreach flop $flops($clock) {
    if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
      error "chains: [$flop getName] is in no chain"
    }
  }
}

# legalize the new buffers
global_connect
detailed_placement
check_placement -verbose
check_supplies
check_constraints chains

write_chain_report order $flow_build/reports/scan_chains.txt $flow_build/3_1_chains.odb flow/chains.tcl

save_stage $flow_build/3_1_chains.odb
