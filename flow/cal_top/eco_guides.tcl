# Guides for the ECO's nets that the incremental global route left out
# global_route -end_incremental routes again only nets that it had routed
# before, so nets that the repairs made between cells that legalization did
# not move keep neither wire nor guide, and the detailed router skips them.
# Each such net gets guides as the global router gives a net in one cell
# row: the pin layer at each pin's cells, and every layer from the lowest
# routing layer to the highest pin layer (at least M5) over the cells that
# cover its pins.

read_db $::env(ECO_GUIDES_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]

proc cell_edges {edges low high limit} {
  set start 0
  foreach edge $edges {
    if {$edge <= $low} {
      set start $edge
    }
  }
  set end $limit
  foreach edge [lreverse $edges] {
    if {$edge > $high} {
      set end $edge
    }
  }
  return [list $start $end]
}

proc cell_box {box} {
  global grid_x grid_y die
  lassign [cell_edges $grid_x [$box xMin] [$box xMax] [$die xMax]] x0 x1
  lassign [cell_edges $grid_y [$box yMin] [$box yMax] [$die yMax]] y0 y1
  return [odb::Rect x $x0 $y0 $x1 $y1]
}

proc pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          dict set layers [$layer getName] $layer
        }
      }
    }
    foreach layer [dict values $layers] {
      lappend shapes [list $layer [$iterm getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach geometry [$bpin getBoxes] {
        lappend shapes [list [$geometry getTechLayer] [$geometry getBox]]
      }
    }
  }
  return $shapes
}

set lowest [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set floor [$tech findLayer M5]
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set shapes [pin_shapes $net]
  if {![llength $shapes]} {
    utl::error FLW 948 "eco guides: [$net getName] has no pin shapes"
  }
  set top [$floor getRoutingLevel]
  set x0 {}
  foreach shape $shapes {
    lassign $shape layer box
    set level [$layer getRoutingLevel]
    set top [expr {max($top, $level)}]
    set cell [cell_box $box]
    odb::dbGuide_create $net $layer $layer $cell 0
    if {$x0 eq ""} {
      lassign [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$cell xMin])}]
      set y0 [expr {min($y0, [$cell yMin])}]
      set x1 [expr {max($x1, [$cell xMax])}]
      set y1 [expr {max($y1, [$cell yMax])}]
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set level [$layer getRoutingLevel]
    if {$level >= [$lowest getRoutingLevel] && $level <= $top} {
      odb::dbGuide_create $net $layer $layer [odb::Rect x $x0 $y0 $x1 $y1] 0
    }
  }
  incr guided
}
utl::info FLW 949 "eco guides: $guided nets given guides"

set bare {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![llength [$net getGuides]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend bare [$net getName]
  }
}
if {[llength $bare]} {
  utl::error FLW 947 "eco guides: [llength $bare] nets have neither wire nor guide: [lrange $bare 0 9]"
}
write_db $::env(RESULTS_DIR)/5_3_eco_guides.odb
