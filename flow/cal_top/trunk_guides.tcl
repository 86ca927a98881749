# core trunk guides
# The global router sent the left half of the trunk around the crowded strip
# above the lanes, down a channel between them and back along M6 over lane 1,
# so lanes 0 to 3 took their core clock 130 to 160 ps after lanes 4 to 7.
# The trunk's guides are therefore replaced by a planned path: M6 runs over
# the lane bodies, where the top has no other wiring, one row of gcells per
# level of the trunk, so that mirrored nets get equal wires, and M7 drops at
# each pin. The detailed router keeps a net within its guides.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

proc cell_index {grid value} {
  set index [expr {[lsearch -sorted -integer -bisect $grid $value]}]
  return [expr {max(0, $index)}]
}

proc guide {net layer via_layer x0 y0 x1 y1} {
  set grid [[ord::get_db_block] getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set x0 [expr {max(0, $x0)}]
  set y0 [expr {max(0, $y0)}]
  set box [odb::new_Rect [lindex $grid_x $x0] [lindex $grid_y $y0] \
    [expr {[lindex $grid_x [expr {min($x1, [llength $grid_x] - 1)}]] + $pitch}] \
    [expr {[lindex $grid_y [expr {min($y1, [llength $grid_y] - 1)}]] + $pitch}]]
  return [odb::dbGuide_create $net $layer $via_layer $box 0]
}

# trunk nets and their height above the lane pins
set trunk {}
foreach net [$block getNets] {
  if {[string match core_trunk_*_clk [$net getName]]} {
    lappend trunk $net
  }
}
proc trunk_height {net} {
  set height 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match core_trunk_* [$inst getName]]} {
      set height [expr {max($height, 1 + [trunk_height [[$inst findITerm Y] getNet]])}]
    }
  }
  return $height
}

# rows over the lanes
# The rows are two gcells tall with a gcell between them, from the lanes'
# pin edge down, and skip the M6 straps of the grid.
set lane [[ord::get_db] findMaster cal_lane]
set edge ""
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane} {
    set edge [[$inst getBBox] yMax]
    break
  }
}
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set levels 0
foreach net $trunk {
  set levels [expr {max($levels, [trunk_height $net] + 1)}]
}
set rows {}
set top [expr {[cell_index $grid_y $edge] - 1}]
while {[llength $rows] < min($levels, 5) && $top > 2} {
  set bottom [expr {$top - 1}]
  set low [expr {[lindex $grid_y $bottom] - $pitch / 2}]
  set high [expr {[lindex $grid_y $top] + $pitch + $pitch / 2}]
  set clear 1
  foreach strap $straps {
    lassign $strap strap_low strap_high
    if {$strap_high > $low && $strap_low < $high} {
      set clear 0
    }
  }
  if {$clear} {
    lappend rows $bottom
    incr top -3
  } else {
    incr top -1
  }
}
utl::info FLW 970 "trunk rows from gcell [lindex $rows 0] down to [lindex $rows end] for $levels levels"

# guides
# The M7 drop at a pin is seven gcells wide, because the grid's M7 straps
# take 1.2 um in every 8.64 um and a trunk buffer can stand under one.
set placed 0
foreach net $trunk {
  foreach old [$net getGuides] {
    odb::dbGuide_destroy $old
  }
  set row [lindex $rows [expr {min([trunk_height $net], [llength $rows] - 1)}]]
  set columns {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set column [cell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_row [cell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend columns $column
    set inst [$iterm getInst]
    set bottom [expr {[[$inst getMaster] isBlock] ? [$tech findLayer M5] : [$tech findLayer M1]}]

    # via stack from the pin up to M7
    for {set layer $bottom} {$layer ne $m7} {set layer [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]} {
      set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
      set span [expr {[$layer getRoutingLevel] >= 5 ? 3 : 1}]
      set created [guide $net $layer $above [expr {$column - $span}] $pin_row [expr {$column + $span}] [expr {$pin_row + 1}]]
      if {$layer eq $bottom} {
        $created setIsConnectedToTerm 1
      }
    }

    # M7 drop to the row, and the M6 landing under it
    guide $net $m7 $m7 [expr {$column - 3}] $row [expr {$column + 3}] [expr {$pin_row + 1}]
    guide $net $m6 $m7 [expr {$column - 3}] $row [expr {$column + 3}] [expr {$row + 1}]
  }
  set first [tcl::mathfunc::min {*}$columns]
  set last [tcl::mathfunc::max {*}$columns]
  guide $net $m6 $m6 [expr {$first - 3}] $row [expr {$last + 3}] [expr {$row + 1}]
  incr placed
}
utl::info FLW 971 "planned guides for $placed trunk nets"
