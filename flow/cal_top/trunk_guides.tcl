# core trunk guides
# The global router sent the left half of the trunk around the crowded strip
# above the lanes, down a channel between them and back along M6 over lane 1,
# so lanes 0 to 3 took their core clock 130 to 160 ps after lanes 4 to 7.
# The trunk's guides are therefore replaced by a planned path: M6 runs over
# the lane bodies, where the top has no other wiring, one row of gcells per
# level of the trunk, so that mirrored nets get equal wires, and M7 drops at
# each pin. The detailed router keeps a net within its guides.

source [file join [file dirname [info script]] trunk_plan.tcl]

# The rows were kept free of signal wires by trunk_reserve.tcl during global
# routing, and are opened again here for the detailed router.
set opened 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [dict exists $::trunk_reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    odb::dbObstruction_destroy $obstruction
    incr opened
  }
}
if {$opened != [dict size $::trunk_reserved]} {
  utl::error FLW 973 "opened $opened of [dict size $::trunk_reserved] trunk row spans"
}

# guides
# The M7 drop at a pin is seven gcells wide, because the grid's M7 straps
# take 1.2 um in every 8.64 um and a trunk buffer can stand under one.
set placed 0
foreach net $trunk {
  foreach old [$net getGuides] {
    odb::dbGuide_destroy $old
  }
  set row [trunk_row $net]
  set columns [trunk_columns $net]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set column [cell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_row [cell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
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
