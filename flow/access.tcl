# Aniso routed wires against pin access

# The router takes a kept net's pins from the wire ends and vias that lie on
# them inside each of its workers, and stops with DRT-1231 when none of that
# pin's access points lies inside the same worker. The last routing can
# leave a wire end on a flop's M2 pin shape exactly on a worker boundary,
# 3 or 9 nm from the pin's nearest access point across it: release 1.1's
# routed block has 35, on the D, SE and SI pins of SDFH flops, each on a
# gcell line that the router's second or third pass uses as a worker edge
# (run eco-2). Each kept net with a wire end or via on a pin away from that
# pin's access points must be routed again. The access points are the
# ones that the last router run stored in the block, matched by master pin
# and offset from the cell's corner, so a point that is an access point of
# the same master in another placement also passes.
proc off_access_nets {touched} {
  set block [ord::get_db_block]
  set access {}
  foreach point [$block getAccessPoints] {
    set mpin [$point getMPin]
    if {$mpin eq "NULL"} continue
    dict set access [[$mpin getMaster] getName]/[[$mpin getMTerm] getName]/[join [$point getPoint] ,] 1
  }
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # Collect the wire's segment ends and via centres with their layers.
    set ends {}
    set layer ""
    set point ""
    set points {}
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH} {
        set layer [[$decoder getLayer] getName]
        set point ""
      } elseif {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set point [dict get $points [$decoder getJunctionValue]]
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set next [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$point ne "" && $next ne $point} {
          lappend ends $layer $point $layer $next
        }
        set point $next
        dict set points [$decoder getJunctionId] $point
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        lappend ends $bottom $point $top $point
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        dict set points [$decoder getJunctionId] $point
      }
    }

    # Check each end on a pin shape against that pin's access points.
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$iterm getBBox]
      lassign [$inst getLocation] x0 y0
      set pin [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
      foreach {end_layer end} $ends {
        lassign $end x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        if {[dict exists $access $pin/[expr {$x - $x0}],[expr {$y - $y0}]]} continue
        foreach shape [$iterm getGeometries] {
          lassign $shape shape_layer rect
          if {[$shape_layer getName] eq $end_layer && $x >= [$rect xMin] && $x <= [$rect xMax]
              && $y >= [$rect yMin] && $y <= [$rect yMax]} {
            dict set found [$net getName] "[$inst getName]/[[$iterm getMTerm] getName] at $end_layer ($x $y)"
            break
          }
        }
      }
    }
  }
  return $found
}
