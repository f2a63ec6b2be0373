# Spare cell report

# Reads SPARE_ODB and prints each spare cluster, the spares' count, area
# and kinds, and the distance from every standard cell to its nearest
# cluster, then fails on a broken rule. SPARE_REMOVE=1 takes out the
# cluster nearest to the most cells first, as a bad input.

set odb [expr {[info exists ::env(SPARE_ODB)] ? $::env(SPARE_ODB) : "build/flow/7_eco_final.odb"}]
set remove [expr {[info exists ::env(SPARE_REMOVE)] ? $::env(SPARE_REMOVE) : 0}]
set max_distance 25.0
set min_share 1.0
set max_share 2.0
set required {
  inverter {^INVx}
  buffer {^BUFx}
  nand2 {^NAND2x}
  nor2 {^NOR2x}
  aoi22 {^AOI22x}
  oai22 {^OAI22x}
  xor2 {^X(N)?OR2x}
  scan_flop {^SDFH}
}

if {![file exists $odb]} {
  error "spare_report: $odb does not exist"
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "spare_report: reading $odb"

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# group the spares by cluster
set clusters {}
set design_area 0.0
set standard {}
set standard_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
    continue
  }
  set design_area [expr {$design_area + $area}]
  lappend standard [centre $inst]
  lappend standard_names [$inst getName]
}
if {![dict size $clusters]} {
  error "spare_report: no spare cells in $odb"
}

# Take out the cluster that is nearest to the most cells.
proc cluster_centres {clusters} {
  set centres {}
  dict for {cluster members} $clusters {
    set sx 0.0
    set sy 0.0
    foreach inst $members {
      lassign [centre $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    dict set centres $cluster [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  }
  return $centres
}
proc nearest {centres x y} {
  set best inf
  set best_cluster ""
  dict for {cluster point} $centres {
    lassign $point cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
      set best $distance
      set best_cluster $cluster
    }
  }
  return [list $best_cluster $best]
}
if {$remove} {
  set centres [cluster_centres $clusters]
  set served {}
  foreach point $standard {
    dict incr served [lindex [nearest $centres {*}$point] 0]
  }
  set most [lindex [lsort -stride 2 -index 1 -integer -decreasing $served] 0]
  foreach inst [dict get $clusters $most] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  foreach inst [dict get $clusters $most] {
    odb::dbInst_destroy $inst
  }
  dict unset clusters $most
  puts "spare_report: bad input, cluster $most taken out ([dict get $served $most] cells had it nearest)"
}

# check each cluster and each spare
set faults {}
set spare_area 0.0
set spare_count 0
set used {}
set kinds_total {}
set centres [cluster_centres $clusters]
puts [format "%-10s %8s %8s %6s %5s  %s" cluster x_um y_um cells used kinds]
dict for {cluster members} $clusters {
  set kinds {}
  set cluster_used 0
  foreach inst $members {
    set master [$inst getMaster]
    set name [$master getName]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr spare_count
    dict incr kinds [string map {_ASAP7_75t_L {} _ASAP7_75t_SL {}} $name]
    dict incr kinds_total [string map {_ASAP7_75t_L {} _ASAP7_75t_SL {}} $name]
    if {[string match *_ASAP7_75t_SL $name]} {
      lappend faults "[$inst getName] is SLVT"
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "[$inst getName] is not dont_touch"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[regexp {^TIE} $name]} continue

    # An unused spare has every input tied and every output open.
    set inputs_tied 1
    set outputs_open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        if {[$iterm getNet] ne "NULL"} {
          set outputs_open 0
        }
      } elseif {![tie_net [$iterm getNet]]} {
        set inputs_tied 0
      }
    }
    if {!$inputs_tied || !$outputs_open} {
      lappend used [$inst getName]
      incr cluster_used
      if {$outputs_open} {
        lappend faults "[$inst getName] has inputs off its ties and no load"
      }
    }
    if {[$master isSequential]} {
      foreach pin {SI SE} {
        if {![tie_net [[$inst findITerm $pin] getNet]]} {
          lappend faults "[$inst getName]/$pin is not tied, so the flop may be in a chain"
        }
      }
    }
  }
  foreach {kind pattern} $required {
    set found {}
    dict for {name count} $kinds {
      if {[regexp $pattern $name]} {
        lappend found $name
      }
    }
    set need [expr {$kind in {inverter buffer} ? 2 : 1}]
    if {[llength $found] < $need} {
      lappend faults "$cluster holds [llength $found] $kind kinds, needs $need"
    }
  }
  lassign [dict get $centres $cluster] x y
  puts [format "%-10s %8.2f %8.2f %6d %5d  %s" $cluster $x $y [llength $members] $cluster_used \
    [join [lmap {name count} $kinds {string cat $name "=" $count}] " "]]
}

# distance from each standard cell to its nearest cluster
set distances {}
set worst -1
foreach point $standard name $standard_names {
  lassign [nearest $centres {*}$point] cluster distance
  lappend distances $distance
  if {$distance > $worst} {
    set worst $distance
    set worst_cell "$name at [format {%.2f %.2f} {*}$point] um, nearest $cluster"
  }
}
set distances [lsort -real $distances]
set p95 [lindex $distances [expr {int(ceil(0.95 * [llength $distances])) - 1}]]
set share [expr {100.0 * $spare_area / $design_area}]

puts "spare_report: [dict size $clusters] clusters, $spare_count spare cells, [format %.2f $spare_area] um2"
puts "spare_report: design cell area [format %.1f $design_area] um2 without spares, fill and taps; spares [format %.2f $share]%"
puts "spare_report: kinds [join [lmap {name count} $kinds_total {string cat $name "=" $count}] " "]"
puts "spare_report: [llength $standard] standard cells, nearest cluster worst [format %.2f $worst] um, 95th percentile [format %.2f $p95] um (Manhattan, centre to centre)"
puts "spare_report: farthest cell $worst_cell"
puts "spare_report: [llength $used] spares in use[expr {[llength $used] ? ": [join $used { }]" : ""}]"
if {$worst > $max_distance} {
  lappend faults "a standard cell lies [format %.2f $worst] um from its nearest cluster, over $max_distance um"
}
if {$share < $min_share || $share > $max_share} {
  lappend faults "spare area is [format %.2f $share]% of the design's cells, outside $min_share to $max_share%"
}
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "spare_report: fault: $fault"
  }
  puts "spare_report: FAIL, [llength $faults] faults"
  exit 1
}
puts "spare_report: PASS"
