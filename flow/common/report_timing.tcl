# Setup and hold at the slow corner on a placed database, in one mode, with
# placement parasitics and the clocks as the database has them.

read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] slow_libs.tcl]
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $::env(SDC_FILE)}]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(SIGNOFF_MODE)"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# endpoints by group, then the worst paths in full
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
