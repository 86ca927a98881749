# Timing model of one corner (VIEW_CORNER), and the abstract with the
# typical model. The SDC leaves the clock ports without a driving cell here,
# because write_timing_model would count its delay into every arc and the
# top drives the clock pins with its own tree.

read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] corner_libs.tcl]

# A model keeps no check against a clock generated inside the block, so the
# views are written in the flow mode, in which the half-rate registers are
# lane_clk registers behind their gate once the tree is built. The converter
# inputs then keep their checks against lane_clk, whose rising edges include
# every half-rate edge, adc_half_clk is an edge arc from lane_clk, and the
# shift arcs stay in the model.
set ::clock_tree_built 1
set ::SIGNOFF_MODE flow
set ::timing_views 1
read_sdc $::env(CAL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

source [file join [file dirname [info script]] parasitics.tcl]
set_propagated_clock [all_clocks]

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS)/${design}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.lef
}
utl::info FLW 941 "$design views of the $corner corner from [file tail $::env(CHECK_ODB)], [expr {$routed ? "extracted" : "placement"}] parasitics"
