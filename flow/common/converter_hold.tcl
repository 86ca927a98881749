# Worst hold and setup from the converter inputs of a routed lane, at one
# corner (VIEW_CORNER) in func mode, with the flow's extraction.

source [file join [file dirname [info script]] func_corner.tcl]

set converter [get_ports {adc_decision[*] adc_reference[*] adc_strobe}]
puts "corner $::env(VIEW_CORNER)"
report_checks -path_delay min -from $converter -format full_clock_expanded -digits 1
report_checks -path_delay max -from $converter -format end -digits 1
