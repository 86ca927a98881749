source [file join [file dirname [info script]] geometry.tcl]
set geometry [cal_top_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A pin is a track-wide box of two pitches, inside the die, with its outer end on the edge.
proc make_pin {block name layer_name edge position boundary} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set depth [expr {2 * [$layer getPitch]}]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  switch $edge {
    bottom {odb::dbBox_create $bpin $layer [expr {$position - $half}] $boundary [expr {$position + $half}] [expr {$boundary + $depth}]}
    left {odb::dbBox_create $bpin $layer $boundary [expr {$position - $half}] [expr {$boundary + $depth}] [expr {$position + $half}]}
    right {odb::dbBox_create $bpin $layer [expr {$boundary - $depth}] [expr {$position - $half}] $boundary [expr {$position + $half}]}
  }
  $bpin setPlacementStatus FIRM
}

# Spreads pins evenly over a stretch of an edge, each on a routing track of its layer.
proc spread_pins {block names layer_name edge from to boundary} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [$block findTrackGrid $layer]
  set lines [expr {$edge eq "bottom" ? [$tracks getGridX] : [$tracks getGridY]}]
  set origin [lindex $lines 0]
  set grid [expr {[lindex $lines 1] - $origin}]
  set step [expr {($to - $from) * $dbu / double([llength $names])}]
  set index 0
  foreach name $names {
    set position [expr {round($from * $dbu + ($index + 0.5) * $step)}]
    set position [expr {round(($position - $origin) / double($grid)) * $grid + $origin}]
    make_pin $block $name $layer_name $edge $position [expr {round($boundary * $dbu)}]
    incr index
  }
}

proc port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# converter ports under each lane, each in line with the lane pin that it feeds
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cal_lane"} continue
  set bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box yMin] != $bottom} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    foreach bterm [$net getBTerms] {
      make_pin $block [$bterm getName] [$layer getName] bottom [expr {([$box xMin] + [$box xMax]) / 2}] 0
    }
  }
}

# clock trunk and resets at the left edge of the bus strip above the lanes
set strip_bottom [expr {[dict get $geometry lane_y] + [dict get $geometry lane_height] + 1.0}]
set strip_top [dict get $geometry bottom_height]
spread_pins $block {core_rst_n core_clk apb_clk apb_rst_n} M4 left $strip_bottom $strip_top 0

# scan at the foot of the left leg, close to the bus strip that takes the lane chains
set leg_bottom [dict get $geometry bottom_height]
set scan [concat test_mode scan_enable [port_names $block scan_in*] [port_names $block scan_out*]]
spread_pins $block $scan M4 left [expr {$leg_bottom + 1.0}] [expr {$leg_bottom + 21.0}] 0

# apb along the rest of the left edge, next to the apb registers
set apb [port_names $block apb_p*]
spread_pins $block $apb M4 left [expr {$leg_bottom + 23.0}] [expr {[dict get $geometry die_height] - 2.0}] 0

# output stream on the notch's inner edge, facing the down-converter
set stream [concat dout_valid [port_names $block dout_data*]]
spread_pins $block $stream M4 right [expr {$leg_bottom + 1.0}] [expr {[dict get $geometry die_height] - 1.0}] \
  [dict get $geometry leg_width]

# every port is placed by now
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
    error "cal_top port [$bterm getName] has no place"
  }
}
