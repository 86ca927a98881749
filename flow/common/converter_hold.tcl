# Worst hold and setup from the converter inputs of a routed lane, at one
# corner (VIEW_CORNER) in func mode, with the flow's extraction.

read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] corner_libs.tcl]
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(CAL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] parasitics.tcl]
set_propagated_clock [all_clocks]

set converter [get_ports {adc_decision[*] adc_reference[*] adc_strobe}]
puts "corner $::env(VIEW_CORNER)"
report_checks -path_delay min -from $converter -format full_clock_expanded -digits 1
report_checks -path_delay max -from $converter -format end -digits 1
