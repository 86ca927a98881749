# trunk rows held free
# The trunk's guides are planned after global routing, and the first
# planned route found the rows over lane 1 taken by detoured signal nets:
# the wide M6 run of core_trunk_5_clk kept 79 shorts, spacing and Rect Only
# violations through the detailed router's passes. The rows are therefore
# blocked on M6 while the global router runs, over the span of the nets that
# will use them, and trunk_guides.tcl opens them again.
source [file join [file dirname [info script]] trunk_plan.tcl]
set ::trunk_reserved {}
foreach net $trunk {
  set row [trunk_row $net]
  set columns [trunk_columns $net]
  set x0 [lindex $grid_x [expr {max(0, [tcl::mathfunc::min {*}$columns] - 3)}]]
  set x1 [expr {[lindex $grid_x [expr {min([llength $grid_x] - 1, [tcl::mathfunc::max {*}$columns] + 3)}]] + $pitch}]
  set y0 [lindex $grid_y $row]
  set y1 [expr {[lindex $grid_y [expr {$row + 1}]] + $pitch}]
  if {![dict exists $::trunk_reserved [list $x0 $y0 $x1 $y1]]} {
    odb::dbObstruction_create $block $m6 $x0 $y0 $x1 $y1
    dict set ::trunk_reserved [list $x0 $y0 $x1 $y1] [$net getName]
  }
}
utl::info FLW 972 "[dict size $::trunk_reserved] trunk row spans held free on M6 for global routing"
