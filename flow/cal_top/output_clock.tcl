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

# Each register's arrival is given twice: midway between its early and late
# arrival, as flat timing counts the clock table, and its late arrival with
# the constraints' 5% late derate.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set midway {}
set late {}
foreach pin [get_pins {u_align/dout_data*/CLK u_align/dout_valid*/CLK}] {
  set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk]
  lappend midway [expr {[lindex [dict values $corners] 0] * 1e12}]
  lappend late [get_property $pin arrival_max_rise]
}
if {![llength $late]} {
  utl::error FLW 907 "no output register clock pin in [file tail $::env(CHECK_ODB)]"
}
set midway [lsort -real $midway]
set late [lsort -real $late]
puts [format "corner %s: %d output registers, clock arrival midway %.1f to %.1f ps, late (derated) %.1f to %.1f ps" \
  $::env(VIEW_CORNER) [llength $late] [lindex $midway 0] [lindex $midway end] [lindex $late 0] [lindex $late end]]
