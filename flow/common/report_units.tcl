# cells and area by unit, the unit being an instance's first path name

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set units {}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if {![string match u_* $unit]} {
    set unit (top)
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set flop [expr {[$master isSequential] ? 1 : 0}]
  dict update units $unit entry {
    if {![info exists entry]} {
      set entry {0 0 0.0}
    }
    lassign $entry count flops sum
    set entry [list [incr count] [incr flops $flop] [expr {$sum + $area}]]
  }
}

puts [format "%-12s %8s %10s %10s" unit cells sequential area_um2]
set total {0 0 0.0}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count flops area
  puts [format "%-12s %8d %10d %10.1f" $unit $count $flops $area]
  lassign $total all_count all_flops all_area
  set total [list [expr {$all_count + $count}] [expr {$all_flops + $flops}] [expr {$all_area + $area}]]
}
puts [format "%-12s %8d %10d %10.1f" total {*}$total]
