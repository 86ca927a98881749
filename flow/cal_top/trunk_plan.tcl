# core trunk plan
# The trunk's nets, their height above the lane pins and the gcell rows over
# the lanes that carry their M6 runs, shared by trunk_reserve.tcl before
# global routing and trunk_guides.tcl after it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# The global router's gcells exist once it has run. Before that the rows are
# planned on its grid as it came out in every run of the top, 0.57 um from
# the origin, and trunk_guides.tcl checks the assumption.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set pitch [expr {round(0.57 * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set grid_x {}
  for {set x 0} {$x < [$die xMax]} {incr x $pitch} {
    lappend grid_x $x
  }
  set grid_y {}
  for {set y 0} {$y < [$die yMax]} {incr y $pitch} {
    lappend grid_y $y
  }
  set ::trunk_planned_pitch $pitch
} else {
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  if {[info exists ::trunk_planned_pitch] && ($pitch != $::trunk_planned_pitch || [lindex $grid_y 0] != 0)} {
    utl::error FLW 974 "the router's gcells ($pitch from [lindex $grid_y 0]) are not those the trunk rows were held on"
  }
}
set ::trunk_grid_x $grid_x
set ::trunk_grid_y $grid_y
set ::trunk_pitch $pitch
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

proc cell_index {grid value} {
  set index [expr {[lsearch -sorted -integer -bisect $grid $value]}]
  return [expr {max(0, $index)}]
}

proc guide {net layer via_layer x0 y0 x1 y1} {
  set grid_x $::trunk_grid_x
  set grid_y $::trunk_grid_y
  set pitch $::trunk_pitch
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
set ::trunk_rows {}
set top [expr {[cell_index $grid_y $edge] - 1}]
while {[llength $::trunk_rows] < min($levels, 5) && $top > 2} {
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
    lappend ::trunk_rows $bottom
    incr top -3
  } else {
    incr top -1
  }
}
utl::info FLW 970 "trunk rows from gcell [lindex $::trunk_rows 0] down to [lindex $::trunk_rows end] for $levels levels"

# each trunk net's row and the gcell columns of its pins
proc trunk_row {net} {
  return [lindex $::trunk_rows [expr {min([trunk_height $net], [llength $::trunk_rows] - 1)}]]
}

proc trunk_columns {net} {
  set grid_x $::trunk_grid_x
  set columns {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend columns [cell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return $columns
}

