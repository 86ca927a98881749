kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "*half_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "adc_decision*"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "adc_reference*"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "adc_strobe"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "die_area_um2"
min = 6100
max = 6300
