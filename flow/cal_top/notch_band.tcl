# routing band along the notch
# The notch is cut out of the die by the outline, and the router left wires
# 13 nm from its edge in the core margin, under the spacing rule. Signal
# wires are kept off a band along the notch's two edges, but for M4 on the
# upright edge, which carries the output pins.
source [file join [file dirname [info script]] geometry.tcl]
set geometry [cal_top_geometry]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band [expr {round(0.27 * $units)}]
set notch_x [expr {round([dict get $geometry leg_width] * $units)}]
set notch_y [expr {round([dict get $geometry bottom_height] * $units)}]
set die_x [expr {round([dict get $geometry die_width] * $units)}]
set die_y [expr {round([dict get $geometry die_height] * $units)}]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$name ne "M4"} {
    odb::dbObstruction_create $block $layer [expr {$notch_x - $band}] [expr {$notch_y - $band}] $notch_x $die_y
  }
  odb::dbObstruction_create $block $layer $notch_x [expr {$notch_y - $band}] $die_x $notch_y
}
utl::info FLW 977 "routing band of [expr {$band / double($units)}] um along the notch"
