# Hold on shift paths after detailed routing. Global routing repairs hold on
# its own estimate, and the extracted layout still left a few shift paths
# 4 ps short at the fast corner. Each scan input that shift_hold_pins.tcl
# found within the margin gets a delay cell, and only those nets are routed
# again. A functional path that misses goes back to the repair before
# routing instead, because a delay there costs setup that the fast corner
# doesn't show.

read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source [file join [file dirname [info script]] corner_libs.tcl]
set block [ord::get_db_block]

set channel [open $::env(HOLD_PINS)]
set pins [split [string trim [read $channel]] \n]
close $channel

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set index 0
foreach entry $pins {
  lassign $entry name slack
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set source [sta::sta_to_db_net $net]
  insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -net $net -load_pins $pin \
    -buffer_name shift_hold_$index -net_name shift_hold_net_$index
  foreach touched [list $source [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]] {
    set wire [$touched getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 952 "$name: $slack ps, delay cell shift_hold_$index"
  incr index
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_hold_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_route_hold.odb
