kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 3.0

[[timing.clock]]
name = "lms_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "*half_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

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
name = "lane*_adc_decision*"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "lane*_adc_reference*"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "lane*_adc_strobe"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "dout_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_samples_per_kcycle"
min = 32000

[[goal]]
figure = "die_area_um2"
max = 146000
