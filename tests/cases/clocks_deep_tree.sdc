create_clock -name lane_clk -period 1000 [get_ports lane_clk]
create_generated_clock -name adc_half_clk -source [get_ports lane_clk] -divide_by 1 [get_ports adc_half_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

set lane [at_mean_arrival lane_clk]
set_input_delay {*}$lane -max 500 [get_ports d]
set_input_delay {*}$lane -min 0 [get_ports d]
set_output_delay {*}$lane -max 500 [get_ports q]
set_output_delay {*}$lane -min 0 [get_ports q]
