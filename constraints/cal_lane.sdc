# Modes are func and scan_shift, as sign-off names them, and flow. The flow
# mode is func with scan_enable left free, so that placement and the clock
# tree step also repair hold on the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func scan_shift flow}} {
  error "cal_lane.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "scan_shift"}]

# lane clock
set period [expr {$shift ? 10000 : 1000}]
create_clock -name lane_clk -period $period [get_ports lane_clk]

# half-rate clock
# In func the divider's gate passes one pulse of lane_clk in two, so the
# half-rate clock is high for 0.5 ns of its 2 ns. In scan_shift its test
# enable passes every edge, so the half-rate flops shift on lane_clk itself.
# The flow after the tree times the half-rate registers as lane_clk
# registers behind their gate: with both corners loaded, OpenSTA gives a
# generated clock the other corner's latency up to its gate, which put hold
# 90 ps off at both corners. Their rising edges are lane_clk's, so only the
# half-rate paths among themselves and from the converter are timed one
# cycle short there. Sign-off loads one corner a session.
set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set half_rate [expr {!$shift && !($mode eq "flow" && $built)}]
if {$half_rate} {
  create_generated_clock -name lane_half_clk -source [get_ports lane_clk] -edges {1 2 5} [get_pins u_control/u_half_gate/u_cell/GCLK]
}

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]

# forwarded half-rate clock
# The converter takes the half-rate phase from adc_half_clk. The tree builder
# stops on a second clock on the half-rate net (CTS-0114), so the port's clock
# is created once the tree is built. Sign-off reads the file that way too.
if {[info exists ::timing_views]} {
} elseif {$built && $half_rate} {
  create_generated_clock -name adc_half_clk -source [get_pins u_control/u_half_gate/u_cell/GCLK] -divide_by 1 [get_ports adc_half_clk]
} elseif {$built} {
  create_generated_clock -name adc_half_clk -source [get_ports lane_clk] -divide_by 1 [get_ports adc_half_clk]
}

# uncertainty
if {$shift} {
  set_clock_uncertainty -setup 300 [all_clocks]
} else {
  set_clock_uncertainty -setup 30 [get_clocks {lane_clk core_clk}]
  set half_clocks [get_clocks -quiet *half_clk]
  if {[llength $half_clocks]} {
    set_clock_uncertainty -setup 60 $half_clocks
  }
}
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# func holds scan and test logic off, scan_shift holds it on. The flow holds
# test_mode off but leaves scan_enable free, so that the shift paths are
# repaired for hold. The reset bypass that test_mode selects is timed in
# scan_shift alone.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
} elseif {$shift} {
  set_case_analysis 1 [get_ports {scan_enable test_mode}]
} else {
  set_case_analysis 0 [get_ports test_mode]
}

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The timing views leave the clock ports undriven, because write_timing_model
# would add the driver's delay to every arc and the top drives these pins
# from its own tree.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {lane_clk core_clk}]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# converter
# The converter launches on adc_half_clk at the lane's pin, which may reach
# it up to 30 ps before the capture registers' mean arrival. The minimum
# input delay of -30 ps covers that early side of the window, as the design
# plan states in section "Converter timing and adc_half_clk".
set converter [get_ports {adc_decision[*] adc_reference[*] adc_strobe}]
set converter_early -30
if {$half_rate} {
  set half [at_mean_arrival lane_half_clk]
  set_input_delay {*}$half -max 800 $converter
  set_input_delay {*}$half -min $converter_early $converter
} elseif {!$shift} {
  # The flow after the tree captures these on lane_clk, one lane period
  # before the half-rate edge, so their delay is one period shorter there.
  set half [at_mean_arrival lane_clk]
  set_input_delay {*}$half -max [expr {800 - $period}] $converter
  set_input_delay {*}$half -min $converter_early $converter
} else {
  set lane [at_mean_arrival lane_clk]
  set_input_delay {*}$lane -max 5000 $converter
  set_input_delay {*}$lane -min $converter_early $converter
}

# core side
# The top registers every one of these signals next to the lane, so 600 ps of
# each 1 ns cycle are left for the top's register, wire and skew.
set core_inputs [get_ports {out_enable out_flush out_start rec_credit wt_valid wt_slice[*] wt_index[*] wt_data[*] wt_last cfg_record_enable}]
set core_outputs [get_ports {out_data[*] out_valid rec_data[*] rec_valid wt_credit sts_ready sts_loaded[*] sts_drop sts_fifo_error}]
set core [at_mean_arrival core_clk]
set outside [expr {$shift ? 5000 : 600}]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# scan ports
# Chains 0 to 2 shift on lane_clk and chain 3 on core_clk.
set lane [at_mean_arrival lane_clk]
set_input_delay {*}$lane -max [expr {$period / 2}] [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$lane -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$lane -max [expr {$period / 2}] [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$lane -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core -max [expr {$period / 2}] [get_ports {scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$core -max [expr {$period / 2}] [get_ports {scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[3]}]
if {$mode eq "flow"} {
  set_input_delay {*}$lane -max 0 [get_ports scan_enable]
  set_input_delay {*}$core -max 0 -add_delay [get_ports scan_enable]
}

# resets
# Both resets are asynchronous to every clock. A bound of one period covers
# the reset synchronizers and, in scan_shift, the bypass to the synchronous
# resets. Hold is left to the synchronizers.
set_max_delay -ignore_clock_latency $period -from [get_ports {lane_rst_n core_rst_n}]
set_false_path -hold -from [get_ports {lane_rst_n core_rst_n}]

# lane to core
# Gray write pointers, the drop toggle, the slice valid bits, the overflow
# flag and the acknowledge toggle end in two-flop synchronizers, and the FIFO
# entries are read only under a synchronized write pointer. A bound of one
# period (1 ns on both sides) is the destination period for all of them and
# the source period that Gray pointers need.
set_max_delay -ignore_clock_latency $period -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]

# core to lane
# Read pointers, the alignment controls, the record enable and the request
# toggle end in synchronizers, and the staged weights are held until the
# lane has taken the toggle. The same bound applies.
set_max_delay -ignore_clock_latency $period -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
