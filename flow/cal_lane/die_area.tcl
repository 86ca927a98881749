# Sizes the lane's core from the synthesized netlist, with every plain flop
# counted at the size of the scan flop that replaces it after the floorplan.

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set scan [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set area [expr {double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# square core on the site and strap grid
# Widths are multiples of 0.432 um (eight sites, nine M5 tracks) and heights of
# two rows, so that the core starts and ends on a VSS rail.
set utilization [expr {$::env(LANE_UTILIZATION) / 100.0}]
set core_area [expr {$cell_area / $utilization}]
set width [expr {ceil(sqrt($core_area) / 0.432) * 0.432}]
set height [expr {ceil($core_area / $width / 0.54) * 0.54}]
set margin 1.08

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set out [open $::env(DIE_FILE) w]
puts $out [format "# %.1f um2 of cells (%d flops as scan flops) at %s%%" $cell_area $flops $::env(LANE_UTILIZATION)]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
close $out
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, %.1f um2 of cells" $die_width $die_height $width $height $cell_area]
