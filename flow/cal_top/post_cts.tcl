source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] core_trunk.tcl]

# transition repair
# The lane views limit the transition at the lanes' data inputs (see
# lane_views.tcl). The placement's repair meets the limits of the views it
# was given, and this one, with the port budgets of the built tree, meets
# them again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(CAL_SDC_FILE)
estimate_parasitics -placement
repair_design -verbose
detailed_placement

source $::env(COMMON_FLOW)/post_cts.tcl
