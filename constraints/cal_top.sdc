# Modes are func and scan_shift, as sign-off names them, and flow. The flow
# mode is func with scan_enable and test_mode left free, so that placement
# and the clock tree step also repair hold on the shift paths.
if {[info exists cal_top_mode]} {
  set mode $cal_top_mode
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func scan_shift flow}} {
  error "cal_top.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "scan_shift"}]
set period [expr {$shift ? 10000 : 1000}]
set lanes {0 1 2 3 4 5 6 7}

# core and lms clocks
create_clock -name core_clk -period $period [get_ports core_clk]
# lms_clk is the pulse that the lms gate passes once in four core cycles,
# and in scan_shift, where scan_enable opens the gate, in every cycle.
set lms_edges [expr {$shift ? {1 2 3} : {1 2 9}}]
create_generated_clock -name lms_clk -source [get_ports core_clk] -edges $lms_edges [get_pins u_clocks/u_lms_gate/u_cell/GCLK]

# apb clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# lane clocks
foreach n $lanes {
  create_clock -name lane${n}_clk -period $period [get_ports lane${n}_clk]
}

# The half-rate clock is forwarded to the converter, which launches its word
# from it, so it is defined on the port. The lane's gate passes one lane
# pulse in two, and every pulse in scan_shift.
set half_edges [expr {$shift ? {1 2 3} : {1 2 5}}]
foreach n $lanes {
  create_generated_clock -name lane${n}_half_clk -source [get_ports lane${n}_clk] -edges $half_edges [get_ports lane${n}_adc_half_clk]
}

# uncertainty
set lane_clocks [get_clocks [lmap n $lanes {string cat lane $n _clk}]]
set half_clocks [get_clocks [lmap n $lanes {string cat lane $n _half_clk}]]
if {$shift} {
  set_clock_uncertainty -setup 300 [all_clocks]
} else {
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup 30 $lane_clocks
  set_clock_uncertainty -setup 60 $half_clocks
  set_clock_uncertainty -setup 120 [get_clocks lms_clk]
  set_clock_uncertainty -setup 300 [get_clocks apb_clk]
}
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# func holds scan and test logic off, scan_shift holds it on.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_enable test_mode}]
} elseif {$shift} {
  set_case_analysis 1 [get_ports {scan_enable test_mode}]
}

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# port reference
# Port budgets count from the register nearest the mean clock arrival at the
# top's own registers, as sign-off measures it with the lanes as blocks. Flat
# timing, which times the lanes' registers too, names in port_reference a
# command that leaves them out.
if {![info exists port_reference]} {
  set port_reference at_mean_arrival
}

# converters
foreach n $lanes {
  set converter [get_ports "lane${n}_adc_decision\[*\] lane${n}_adc_reference\[*\] lane${n}_adc_strobe"]
  set half [$port_reference lane${n}_half_clk]
  set_input_delay {*}$half -max [expr {$shift ? 5000 : 800}] $converter
  set_input_delay {*}$half -min 0 $converter

  # The lane's timing model times these inputs against lane_clk, because a
  # model keeps no check against the lane's own half-rate clock. Its capture
  # registers take the word on every second lane edge, so the setup check
  # moves to that edge and hold stays at the launch edge. The lane's own
  # sign-off times the same ports against the half-rate clock.
  if {!$shift} {
    set_multicycle_path -setup 2 -from $converter -to [get_clocks lane${n}_clk]
    set_multicycle_path -hold 1 -from $converter -to [get_clocks lane${n}_clk]
  }
}

# output stream
set stream [get_ports {dout_data[*] dout_valid}]
set core [$port_reference core_clk]
set_output_delay {*}$core -max [expr {$shift ? 5000 : 500}] $stream
set_output_delay {*}$core -min 0 $stream

# apb
set apb [$port_reference apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan ports
# Lane N's chains 4N to 4N+2 shift on its lane clock and 4N+3 on core_clk.
# The top's chains 32 to 34 shift on core_clk, 35 on lms_clk and 36 on apb_clk.
# Outside scan_shift the chain ports carry no data, and scan_enable gates
# every scan_out port low, so the func budget of 100 ps is nominal. The flow
# mode leaves scan_enable free, where the gates would pass the far lanes'
# chain ends to the ports at 1 GHz, so it gives scan_out a hold budget only.
proc scan_budget {clock chains budget} {
  set ins [get_ports [lmap chain $chains {string cat scan_in \[ $chain \]}]]
  set outs [get_ports [lmap chain $chains {string cat scan_out \[ $chain \]}]]
  set outside [$::port_reference $clock]
  set_input_delay {*}$outside -max $budget $ins
  set_input_delay {*}$outside -min 0 $ins
  if {$::scan_out_setup} {
    set_output_delay {*}$outside -max $budget $outs
  }
  set_output_delay {*}$outside -min 0 $outs
}
set scan_outside [expr {$shift ? 5000 : 100}]
set scan_out_setup [expr {$mode ne "flow"}]
set core_chains {32 33 34}
foreach n $lanes {
  scan_budget lane${n}_clk [list [expr {4 * $n}] [expr {4 * $n + 1}] [expr {4 * $n + 2}]] $scan_outside
  lappend core_chains [expr {4 * $n + 3}]
}
scan_budget core_clk $core_chains $scan_outside
scan_budget lms_clk {35} $scan_outside
scan_budget apb_clk {36} $scan_outside
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 0 [get_ports {scan_enable test_mode}]
  set_input_delay {*}$apb -max 0 -add_delay [get_ports {scan_enable test_mode}]
}

# resets
# Every reset port is asynchronous to every clock and reaches only reset
# synchronizers, in the top and in the lanes. A bound of one period of the
# fastest clock that it releases covers them and, with test_mode free, the
# bypass to the synchronous resets; hold is left to the synchronizers.
set_max_delay -ignore_clock_latency $period -from [get_ports {core_rst_n lane*_rst_n}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n lane*_rst_n}]

# core to lanes
# The only top path from core_clk to a lane clock is the top's released core
# reset, which each lane takes through a reset synchronizer on its lane clock,
# so it is bounded by one lane period.
set_max_delay -ignore_clock_latency $period -from [get_clocks core_clk] -to $lane_clocks
set_false_path -hold -from [get_clocks core_clk] -to $lane_clocks

# apb to core
# Requests, written data and the apb reset seen by the core cross by a toggle
# handshake with held data or a synchronizer, so they are bounded by one
# core period. The lms domain takes nothing from apb directly.
set_max_delay -ignore_clock_latency $period -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# core to apb
# Answers, read data and the core reset seen by apb return by the same
# handshake, so they are bounded by one apb period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM has a typical view only, so its derate is 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
