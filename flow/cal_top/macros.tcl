source [file join [file dirname [info script]] geometry.tcl]
set geometry [cal_top_geometry]
set block [ord::get_db_block]

# lanes side by side in the bottom leg, lane 0 at the left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cal_lane"} continue
  regexp {(\d+)\D*$} [$inst getName] -> lane
  set x [expr {[dict get $geometry lane_x] + $lane * [dict get $geometry lane_pitch]}]
  place_macro -macro_name [$inst getName] -location [list $x [dict get $geometry lane_y]] -orientation R0
  $inst setPlacementStatus FIRM
}

# srams in two rows of four at the top of the left leg, between the apb column and the
# output register column, with the band below them left to the merge, the write-back and
# the lane buses
set sram [[ord::get_db] findMaster fakeram7_256x32]
set dbu [$block getDbUnitsPerMicron]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set halo 2.0
set pair_channel 12.0
set pair_width [expr {2 * $sram_width + $pair_channel}]
set row_width [expr {2 * $pair_width + $halo}]
set middle [expr {[dict get $geometry leg_width] - [dict get $geometry apb_width] - [dict get $geometry output_width]}]
set row_left [expr {[dict get $geometry apb_width] + ($middle - $row_width) / 2}]
set top_row [expr {[dict get $geometry die_height] - $halo - $sram_height}]
puts "cal_top sram rows [format %.2f $row_width] um wide from x [format %.2f $row_left], [format %.2f [expr {$top_row - $sram_height - 2 * $halo - [dict get $geometry bottom_height]}]] um of leg below them"

# In each pair the left sram is mirrored so that both face the logic between them,
# and the upper row is flipped so that the clock pins of a column meet between the rows.
set orientations {{MY R0} {R180 MX}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  regexp {(\d+)\D*$} [$inst getName] -> channel
  set row [expr {$channel / 4}]
  set pair [expr {($channel % 4) / 2}]
  set side [expr {$channel % 2}]
  set x [expr {$row_left + $pair * ($pair_width + $halo) + $side * ($sram_width + $pair_channel)}]
  set y [expr {$top_row - (1 - $row) * ($sram_height + 2 * $halo)}]
  place_macro -macro_name [$inst getName] -location [list [snap_near $x 0.054] [snap_near $y 0.27]] \
    -orientation [lindex $orientations $row $side]
  $inst setPlacementStatus FIRM
}

