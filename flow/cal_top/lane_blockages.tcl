# M5 over the lane bodies
# The abstract blocks M5 only along the lanes' pin edges. The body between
# the two bands is blocked here, after the power grid, whose M5 to M6 vias
# land on the lanes' M5 straps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set lane [[ord::get_db] findMaster cal_lane]

set bands {}
foreach box [$lane getObstructions] {
  if {[$box getTechLayer] eq $m5} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $bands] != 2} {
  error "cal_lane abstract has [llength $bands] M5 obstructions, expected the two pin bands"
}
set bands [lsort -integer -index 1 $bands]
lassign [lindex $bands 0] x0 - x1 body_bottom
set body_top [lindex $bands 1 1]

foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane} continue
  lassign [$inst getLocation] x y
  odb::dbObstruction_create $block $m5 [expr {$x + $x0}] [expr {$y + $body_bottom}] \
    [expr {$x + $x1}] [expr {$y + $body_top}]
}
