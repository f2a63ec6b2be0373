# Aniso spare cells

# cluster contents, LVT only
set spare_cells {
  INVx1_ASAP7_75t_L 1
  INVx4_ASAP7_75t_L 1
  BUFx2_ASAP7_75t_L 2
  BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 4
}
set spare_tie TIELOx1_ASAP7_75t_L

# Clusters stand on a diamond lattice: rows spare_pitch apart, clusters
# twice that apart in a row, every other row shifted by one pitch. Each
# point of the plane then lies within spare_pitch (Manhattan) of a cluster.
set spare_pitch 19.0
set spare_search 2.0
set spare_row_width 4.0

# Blocked boxes in microns: macros with their halo, and the exclusive
# pass-through fences, which take no other cells.
proc spare_blockages {} {
  global plan
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - $plan(halo_x)}] [expr {[$box yMin] / double($dbu) - $plan(halo_y)}] \
      [expr {[$box xMax] / double($dbu) + $plan(halo_x)}] [expr {[$box yMax] / double($dbu) + $plan(halo_y)}]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

# Move a point out of any blocked box to its nearest free side. A point
# still blocked after a few moves (between abutting boxes) is dropped.
proc spare_unblock {x y boxes margin} {
  for {set pass 0} {$pass < 8} {incr pass} {
    set inside ""
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    lassign $inside x0 y0 x1 y1
    set moves [list \
      [list [expr {$x - $x0 + $margin}] [expr {$x0 - $margin}] $y] \
      [list [expr {$x1 + $margin - $x}] [expr {$x1 + $margin}] $y] \
      [list [expr {$y - $y0 + $margin}] $x [expr {$y0 - $margin}]] \
      [list [expr {$y1 + $margin - $y}] $x [expr {$y1 + $margin}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return ""
}

# lattice points in core coordinates of microns, clamped into the core
proc spare_points {} {
  global plan spare_pitch
  set pitch $spare_pitch
  set margin 2.5
  set boxes [spare_blockages]
  set points {}
  set rows [expr {int(ceil(($plan(core_h) + 2 * $pitch) / $pitch))}]
  set columns [expr {int(ceil(($plan(core_w) + 2 * $pitch) / (2 * $pitch))) + 1}]
  for {set row 0} {$row <= $rows} {incr row} {
    set y [expr {$plan(core_y) + $pitch / 2.0 + ($row - 1) * $pitch}]
    for {set column -1} {$column <= $columns} {incr column} {
      set x [expr {$plan(core_x) + $pitch / 2.0 + (2 * $column + $row % 2) * $pitch}]
      set x_in [expr {min(max($x, $plan(core_x) + $margin), $plan(core_x) + $plan(core_w) - $margin)}]
      set y_in [expr {min(max($y, $plan(core_y) + $margin), $plan(core_y) + $plan(core_h) - $margin)}]
      if {abs($x - $x_in) + abs($y - $y_in) >= $pitch} continue
      set point [spare_unblock $x_in $y_in $boxes $margin]
      if {$point ne ""} {
        lappend points $point
      }
    }
  }

  # Each lane channel of the macro row is 34 um tall and only 17 um wide,
  # so one lattice point can't reach its corners. The channels get two
  # clusters each, a quarter of the row's height from its ends, in place of
  # the lattice points that fall in the lanes.
  set lanes_x0 [expr {$plan(core_x) + $plan(lane0)}]
  set lanes_x1 [expr {$plan(core_x) + $plan(lane3) + $plan(lane_w)}]
  set band_y0 [expr {$plan(core_y) + $plan(south_top)}]
  set band_y1 [expr {$plan(core_y) + $plan(macro_top)}]
  set outside {}
  foreach point $points {
    lassign $point x y
    if {$x > $lanes_x0 && $x < $lanes_x1 && $y > $band_y0 && $y < $band_y1} continue
    lappend outside $point
  }
  set points $outside
  set columns {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lassign $plan(channel$lane) left right
    lappend columns [expr {$plan(core_x) + ($left + $right) / 2.0}]
  }

  # The west and east columns of the macro row keep their lattice points
  # beside the pass-through fences, and get the same two clusters between
  # the fence and the lane macros.
  lappend columns [expr {$plan(core_x) + ($plan(passthru_w) + $plan(lane0) - $plan(halo_x)) / 2.0}]
  lappend columns [expr {$plan(core_x) + ($plan(east_x) + $plan(halo_x) + $plan(core_w) - $plan(passthru_w)) / 2.0}]
  foreach x $columns {
    foreach share {0.25 0.75} {
      lappend points [list $x [expr {$band_y0 + $share * ($band_y1 - $band_y0)}]]
    }
  }

  # Clamping folds edge points onto each other; keep one of each pair
  # closer than half a pitch.
  set kept {}
  foreach point $points {
    lassign $point x y
    set near 0
    foreach other $kept {
      lassign $other ox oy
      if {abs($x - $ox) + abs($y - $oy) < $pitch / 2.0} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend kept $point
    }
  }
  return $kept
}

# Cell area per 1 um bin from the global placement, macros and fences
# counted as full.
proc spare_density {} {
  global plan
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set density {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set key [expr {int([$box xMin] / $dbu)}],[expr {int([$box yMin] / $dbu)}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set density($key) [expr {([info exists density($key)] ? $density($key) : 0) + $area}]
  }
  foreach box [spare_blockages] {
    lassign $box x0 y0 x1 y1
    for {set x [expr {int($x0)}]} {$x <= int($x1)} {incr x} {
      for {set y [expr {int($y0)}]} {$y <= int($y1)} {incr y} {
        set density($x,$y) 10.0
      }
    }
  }
  return [array get density]
}

# Pick, within spare_search (Manhattan) of a lattice point, the window of
# the cluster's size with the least cell area, the nearest such window on a
# tie.
proc spare_spot {point density_list} {
  global spare_search spare_row_width
  array set density $density_list
  lassign $point x y
  set best ""
  set best_area inf
  set best_offset inf
  set step 1.0
  set reach [expr {int($spare_search / $step)}]
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      if {abs($i) + abs($j) > $reach} continue
      set cx [expr {$x + $i * $step}]
      set cy [expr {$y + $j * $step}]
      set area 0.0
      for {set bx [expr {int($cx - $spare_row_width / 2)}]} {$bx <= int($cx + $spare_row_width / 2)} {incr bx} {
        for {set by [expr {int($cy - 1)}]} {$by <= int($cy + 1)} {incr by} {
          if {[info exists density($bx,$by)]} {
            set area [expr {$area + $density($bx,$by)}]
          }
        }
      }
      set offset [expr {abs($i) + abs($j)}]
      if {$area < $best_area - 1e-9 || (abs($area - $best_area) <= 1e-9 && $offset < $best_offset)} {
        set best [list $cx $cy]
        set best_area $area
        set best_offset $offset
      }
    }
  }
  return $best
}

# Create the clusters after global placement. Every input is tied low
# through the cluster's own tie cells, flops on one and gates on the other,
# and every output stays open. Cells, tie cells and tie nets are
# dont_touch, so that repair, buffering and the tree builder leave them.
proc insert_spares {} {
  global spare_cells spare_tie spare_row_width plan
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site [expr {round($plan(site_w) * $dbu)}]
  set density [spare_density]
  set cluster 0
  set cells 0
  foreach point [spare_points] {
    lassign [spare_spot $point $density] cx cy
    set prefix [format spare_c%02d $cluster]
    set ties {}
    set members {}
    foreach kind {flop gate} {
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie_$kind]
      set net [odb::dbNet_create $block ${prefix}_tie_${kind}_net]
      [$tie findITerm L] connect $net
      dict set ties $kind $net
      lappend members $tie
    }
    foreach {name count} $spare_cells {
      set master [$db findMaster $name]
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block $master ${prefix}_[string map {_ASAP7_75t_L {}} $name]_$k]
        set tie [dict get $ties [expr {[$master isSequential] ? "flop" : "gate"}]]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
          $iterm connect $tie
        }
        lappend members $inst
      }
    }

    # Lay the cluster out in rows of about spare_row_width, centred on its
    # spot. Legalization puts each cell on the nearest free sites.
    set x0 [expr {round(($cx - $spare_row_width / 2) * $dbu / $site) * $site}]
    set y [expr {round(($cy - $row_height * 2.0 / $dbu) * $dbu / $row_height) * $row_height}]
    set x $x0
    foreach inst $members {
      set width [[$inst getMaster] getWidth]
      if {$x > $x0 && $x + $width > $x0 + $spare_row_width * $dbu} {
        set x $x0
        incr y $row_height
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x $width
      incr cells
    }
    incr cluster
  }

  # Supplies first, since global_connect skips dont_touch cells.
  global_connect
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  puts "spares: $cluster clusters, $cells cells"
}

# Fix the clusters where legalization put them, so that later legalization
# moves other cells around them.
proc fix_spares {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} continue
    $inst setPlacementStatus FIRM
    incr fixed
  }
  puts "spares: $fixed cells fixed in place"
}
