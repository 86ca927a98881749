# libraries and database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(REPAIR_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints
# Port budgets count from the mean clock arrival, which exists with the tree.
set ::clock_tree_built 1
read_sdc $::env(CAL_SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# trunk rows held free
# The trunk's planned guides stand in the rows, and the rows are blocked on
# M6 again, so that rerouted signal nets keep out of them.
source [file join [file dirname [info script]] trunk_reserve.tcl]

source [file join [file dirname [info script]] grt_repair.tcl]

# trunk guides planned again
# The rows open again and the trunk's nets get their planned guides, from
# their pins as the detailed placement left them.
source [file join [file dirname [info script]] trunk_guides.tcl]

check_placement -verbose
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
