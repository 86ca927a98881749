proc snap_down {value grid} {
  return [expr {int(floor($value / double($grid) + 1e-6)) * $grid}]
}

proc snap_near {value grid} {
  return [expr {int(round($value / double($grid))) * $grid}]
}

# The outline, lane places and left-leg regions in microns, derived from the lane abstract.
# Lane origins are multiples of 0.432 um across and 2.16 um up, so that the lane's own
# M1 to M5 tracks and rows fall on the top's.
proc cal_top_geometry {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set lane [[ord::get_db] findMaster cal_lane]
  set lane_width [expr {[$lane getWidth] / double($dbu)}]
  set lane_height [expr {[$lane getHeight] / double($dbu)}]
  set grid_x 0.432
  set grid_y 2.16

  # bottom leg: 1 um edge margins, 12 um channels, a 5 um strip below the lanes and 10 um above
  set lane_x [snap_near 1.0 $grid_x]
  set lane_y [snap_near 5.0 $grid_y]
  set lane_pitch [snap_down [expr {$lane_width + 12.0}] $grid_x]
  set die_width [snap_near [expr {$lane_x + 7 * $lane_pitch + $lane_width + 1.0}] $grid_x]
  set bottom_height [snap_near [expr {$lane_y + $lane_height + 10.0}] $grid_y]

  # left leg, whose inner edge stands over lane 1's left edge
  set leg_width [expr {$lane_x + $lane_pitch}]
  set die_height [snap_near [expr {$bottom_height + 110.0}] $grid_y]

  set outline [list 0 0 $die_width 0 $die_width $bottom_height $leg_width $bottom_height \
    $leg_width $die_height 0 $die_height]
  set inset 0.54
  set core [list $inset $inset [expr {$die_width - $inset}] $inset \
    [expr {$die_width - $inset}] [expr {$bottom_height - $inset}] \
    [expr {$leg_width - $inset}] [expr {$bottom_height - $inset}] \
    [expr {$leg_width - $inset}] [expr {$die_height - $inset}] $inset [expr {$die_height - $inset}]]

  return [dict create \
    lane_width $lane_width lane_height $lane_height lane_x $lane_x lane_y $lane_y lane_pitch $lane_pitch \
    die_width $die_width die_height $die_height bottom_height $bottom_height leg_width $leg_width \
    outline $outline core $core apb_width 6.0 output_width 10.0]
}
