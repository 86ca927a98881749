# Clock arrival at the output register (u_align's dout registers) of the
# routed top, at one corner (VIEW_CORNER) in func mode, with the lanes'
# limited views and the top's extraction.

read_db $::env(CHECK_ODB)
source $::env(FLOW_COMMON)/corner_libs.tcl
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(CAL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

set times {}
foreach pin [get_pins {u_align/dout_data*/CLK u_align/dout_valid*/CLK}] {
  lappend times [get_property $pin arrival_max_rise]
}
if {![llength $times]} {
  utl::error FLW 907 "no output register clock pin in [file tail $::env(CHECK_ODB)]"
}
set times [lsort -real $times]
puts [format "corner %s: %d output registers, clock arrival %.1f to %.1f ps" \
  $::env(VIEW_CORNER) [llength $times] [lindex $times 0] [lindex $times end]]
