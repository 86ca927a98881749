# The lane's timing model at one corner, and its abstract, for the top.
# With several corners in one session the fast model would take the slow
# clock-to-output, so the make target runs one session a corner.

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

read_db $::env(LANE_DATABASE)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  read_spef $::env(LANE_SPEF)
}

# The model is written in func, the main mode. In the flow mode the reset
# bypass of test_mode would give core_rst_n and lane_rst_n arcs to every
# flop of the lane, which the top would then have to meet. The model thus
# keeps no shift arcs at scan_in, which the lane's own sign-off times.
# The clock ports are left undriven (clock_port_drive.tcl).
set ::env(SIGNOFF_MODE) func
source [file join [file dirname [info script]] .. common clock_port_drive.tcl]
rename set_driving_cell sdc_set_driving_cell
rename model_set_driving_cell set_driving_cell
read_sdc constraints/cal_lane.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# A model keeps no check against a clock generated inside the block, so the
# converter inputs would lose theirs. Without the generated clocks the capture
# flops are timed on lane_clk, whose edges include every half-rate edge: the
# top then checks the converter inputs in one lane period instead of two, and
# adc_half_clk becomes an edge arc from lane_clk.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}

# a placed lane has ideal clocks, a lane with its tree propagated ones
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name cal_lane_$corner -cell_name cal_lane $views/cal_lane_$corner.lib

# input transition
# The model's checks and arcs are scalars, taken with the input driver of the
# lane's constraints, so they don't grow with the transition that the top
# brings to a pin. A top repeater that left 291 ps at lane 7's weight pins
# made the lane's input hold buffer 173 ps slow there, and flat timing missed
# setup by 145.7 ps where the top's own timing, with the model, was met. A
# second model, cal_lane_CORNER_limited.lib, therefore gives each data input
# a transition limit, which the top's tree step meets. 60 ps took that miss
# to -35.4 ps in flat timing of the top's tree database. The top's placement
# keeps the model without limits: with them, the timing-driven placer's
# rebuffering stopped on the net into the lanes' test_mode pins (RSZ-2008),
# whose 21.5 fF no arrangement of the buffers left after pruning brought
# under 60 ps. repair_design alone met it.
set input_transition 60
set file [open $views/cal_lane_$corner.lib]
set model [read $file]
close $file
set pattern {(\n    pin\("[^"]+"\) \{\n      direction : input;\n)(?!      clock : true;)}
set model [regsub -all $pattern $model "\\1      max_transition : $input_transition;\n"]
set limited [regexp -all {max_transition : } $model]
if {!$limited} {
  error "no data input found in $views/cal_lane_$corner.lib"
}
set file [open $views/cal_lane_${corner}_limited.lib w]
puts -nonewline $file $model
close $file
puts "lane_views: $limited data inputs limited to $input_transition ps in cal_lane_${corner}_limited.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cal_lane.lef

  # M5 obstruction over the pin rows only
  # The global router halves the capacity of the layer above a macro's top
  # obstruction layer wherever that obstruction lies, which would take half
  # of M6 over the lanes. The abstract thus blocks M5 only in two bands along
  # the pin edges, and lane_blockages.tcl blocks the body by a routing
  # obstruction of the top.
  set band 0.5
  set file [open $views/cal_lane.lef]
  set abstract [read $file]
  close $file
  set obs [string first "\n  OBS\n" $abstract]
  set pattern {(LAYER M5 ;\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;}
  if {$obs < 0 || ![regexp -start $obs $pattern $abstract -> head x0 y0 x1 y1]} {
    error "no M5 obstruction in $views/cal_lane.lef"
  }
  set bands "${head}$x0 $y0 $x1 [expr {$y0 + $band}] ;\n     RECT  $x0 [expr {$y1 - $band}] $x1 $y1 ;"
  regsub -start $obs $pattern $abstract $bands abstract
  set file [open $views/cal_lane.lef w]
  puts -nonewline $file $abstract
  close $file
}
