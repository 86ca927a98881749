include = "signoff/cal_top.limits.toml"
design = "designs/cal_top.json"
patience = 4

# variant: the top's flow variant (make's VARIANT), which keeps its
# synthesis in base when it starts from base's placement
[vars]
variant = "base"
lane_views = "build/cal_top/lane_views"
lane_gds = "build/cal_lane/results/asap7/cal_lane/base/6_final.gds"

[files]
synth = "build/cal_top/results/asap7/cal_top/base/1_2_yosys.v"
odb = "build/cal_top/results/asap7/cal_top/$variant/6_final.odb"
gds = "build/cal_top/results/asap7/cal_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cal_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cal_top_scan.sdc"]

# scan ports in func: they only reach the scan inputs of the flops, which
# case analysis turns off, so the budget is nominal
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after global placement"

# pprot is ignored, and the slave takes a transfer on psel in either phase,
# as the interface specification states, so penable is not needed
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot"]
reason = "the APB slave ignores pprot and takes a transfer on psel alone, so that a setup phase that falls inside its own reset release is not lost"

# crossings between apb_clk and core_clk, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.answer", "u_clocks.u_apb_reset.stage[1]"]
reason = "request and answer toggles of the APB handshake, and the released APB reset, which the core side takes through a plain synchronizer so that it also asserts on a core edge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_data", "u_apb.request_strobe", "u_apb.response_data", "u_apb.response_error"]
reason = "held request and response words, taken only after the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["lane*_rst_n", "u_clocks.u_core_reset.stage[1]"]
to = ["u_lane*.lane_rst_n", "u_lane*.core_rst_n"]
reason = "the lane's own reset synchronizers take these inside the hardened lane, where the lane's crossings check judges them"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "apb_rst_n", "u_clocks.u_core_reset.stage[1]"]
reason = "raw resets and the released domain resets, each into reset synchronizers of the domains that take them"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "cal_lane"
lef = "$lane_views/cal_lane.lef"
gds = "$lane_gds"
# the lane's models with the transition limit at its data inputs, which the
# top's flow reads from the tree step on and which are handed off
lib = { slow = "$lane_views/cal_lane_slow_limited.lib", typical = "$lane_views/cal_lane_typical_limited.lib", fast = "$lane_views/cal_lane_fast_limited.lib" }

# The top's converter multicycle rests on the lane's capture registers
# loading only at the lane edges where lane_half_clk rises. A bound check
# asserts that on the registers themselves through the workload run. Sign-off
# runs it with the coverage and mutant checks; the bench's own checker
# watches the same property at the lane pins in every run.
[[extra_bench]]
top = "cal_top_tb"
files = ["tb/cal_tb_pkg.sv", "tb/cal_tb_apb_master.sv", "tb/cal_tb_converter.sv", "tb/cal_tb_checker.sv", "tb/cal_top_tb.sv", "tb/cal_tb_capture_check.sv"]
plusargs = ["+test=workload"]
