# Scan inputs within the hold margin at the fast corner in func mode, on the
# extracted routed database, one a line into HOLD_PINS for
# post_route_hold.tcl. Extraction drops the router's patches, so the edit
# and its routing are done in a session of their own.

read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source [file join [file dirname [info script]] corner_libs.tcl]
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(CAL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(CHECK_ODB) $::env(RESULTS_DIR)/5_3_fillcell.odb
source [file join [file dirname [info script]] parasitics.tcl]
set_propagated_clock [all_clocks]

set margin $::env(HOLD_SLACK_MARGIN)
set out [open $::env(HOLD_PINS) w]
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] eq "SI"} {
    puts $out [format "%s %.1f" [get_full_name $pin] [get_property $path slack]]
    incr count
  }
}
close $out
utl::info FLW 951 "$count scan inputs within $margin ps of hold at the fast corner"
