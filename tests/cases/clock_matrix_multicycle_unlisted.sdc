create_clock -name lane0_clk -period 1000 [get_ports lane0_clk]
create_generated_clock -name lane0_half_clk -source [get_ports lane0_clk] -divide_by 2 [get_pins u_lane0/adc_half_clk]

# converters
# Deliberate fault: three lane periods, a multicycle that the clock matrix
# does not list, so the matrix check must reject it.
set_input_delay -clock [get_clocks lane0_half_clk] -max 800 [get_ports lane0_adc_strobe]
set_multicycle_path -setup 3 -from [get_ports lane0_adc_strobe] -to [get_clocks lane0_clk]
