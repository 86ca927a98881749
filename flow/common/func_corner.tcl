# A database after the tree at one corner (VIEW_CORNER) in func mode, with
# the flow's extraction when it is routed.

read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] corner_libs.tcl]
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(CAL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] parasitics.tcl]
set_propagated_clock [all_clocks]
