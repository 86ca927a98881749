# timing repair after global routing
# Sourced with the global routes in the session and the trunk's rows held
# free on M6 (trunk_reserve.tcl), ahead of trunk_guides.tcl.

proc report_state {stage} {
  puts "repair $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_check_types -max_slew -max_capacitance -violators -format end
}

# parasitics
# Signal nets are estimated from their global routes. The trunk's nets have
# planned guides that the estimate does not read, which left them with pin
# loads alone and the lanes' core clock 140 ps early at SS. They are
# estimated from placement instead, on M6 and M7 at a fifth of the
# resistance, as the tree step does. That puts lane 7's core_clk pin at
# 374 ps at SS, against 407 ps in the extraction of v6b's routed trunk,
# whose vias the estimate leaves out.
source [file join [file dirname [info script]] trunk_plan.tcl]
proc layer_rc {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  set scene [lindex [sta::scenes] 0]
  set length [sta::distance_ui_sta 1.0]
  list [expr {[sta::resistance_sta_ui [est::layer_resistance $layer $scene]] * $length}] \
    [expr {[sta::capacitance_sta_ui [est::layer_capacitance $layer $scene]] * $length}]
}
lassign [layer_rc M6] m6_resistance m6_capacitance
lassign [layer_rc M7] m7_resistance m7_capacitance
set_wire_rc -clock -h_resistance [expr {$m6_resistance / 5}] -h_capacitance $m6_capacitance \
  -v_resistance [expr {$m7_resistance / 5}] -v_capacitance $m7_capacitance
set ::repair_trunk [lmap net $trunk {$net getName}]

proc estimate {} {
  estimate_parasitics -global_routing
  est::set_parasitics_src placement
  foreach name $::repair_trunk {
    est::estimate_parasitic_net [get_nets $name]
  }
  est::set_parasitics_src global_routing
}

proc reroute {stage} {
  global_route -start_incremental
  detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : {}}]
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_$stage.rpt
  estimate
}

estimate
report_state before
set cells_before [llength [[ord::get_db_block] getInsts]]

# transitions and capacitance
# The global router's parasitics fall short of the extraction on long nets,
# so the limits carry a margin.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN) -verbose
reroute design
report_state "after design repair"

# setup
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
reroute setup
report_state "after setup repair"

# hold
# The delay cells are free for hold, as after the tree. The passes are
# capped, because the weight bus feeds all eight lanes and a hold buffer for
# one lane costs the far lanes setup.
# Hold at the lanes' inputs needs more than the margin. The trunk's
# estimate from placement puts the lanes' clock earlier than its extraction
# does, and the register tree's estimate from global routing puts the top's
# registers later: the release build met hold here and missed it by 26.4 ps
# in sign-off and by 41.9 ps in flat timing, at FF, into lanes 0 and 1, and
# run H read +51.5 ps here for -38.7 ps on the routed top. The lanes' clock
# pins therefore carry REPAIR_LANE_HOLD_MARGIN more hold uncertainty for
# this repair. A pin's uncertainty replaces its clock's, so
# the pins repeat the flow mode's setup uncertainty of their clocks.
set lane_clock_pins [get_pins {u_lane*/core_clk u_lane*/lane_clk}]
set_clock_uncertainty -setup 30 $lane_clock_pins
set_clock_uncertainty -hold [expr {10 + $::env(REPAIR_LANE_HOLD_MARGIN)}] $lane_clock_pins
report_state "with the lanes' hold margin"
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -max_passes $::env(REPAIR_HOLD_PASSES) -max_buffer_percent 10 -verbose
set_dont_use [get_lib_cells */HB*]
reroute hold
report_state "after hold repair"
unset_clock_uncertainty -setup -hold $lane_clock_pins

# transitions again
# The setup repair removes buffers on the scan enable's tree, whose pins are
# on shift paths in the flow mode, and left 90 flop SE pins at about 390 ps
# against the 320 ps limit (v9). The reroute after this repair can itself
# lengthen a net: with the corrected lane views (run E) it left 510.2 ps at
# u_align/_2608_/C, a 100 um net of a BUFx3 that the repair had not touched
# and that met its limit before the reroute. The repair therefore runs again
# on the new routes, up to REPAIR_DESIGN_ROUNDS times, until no pin is over
# its limit.
set round 0
while 1 {
  incr round
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_SLEW_MARGIN) -verbose
  reroute final_$round
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  utl::info FLW 995 "transition repair round $round: $slew_misses transition and $cap_misses capacitance misses after the reroute"
  if {$slew_misses + $cap_misses == 0 || $round >= $::env(REPAIR_DESIGN_ROUNDS)} {
    break
  }
}
report_state "after the last transition repair"
puts "repair cells: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] added"
global_connect
