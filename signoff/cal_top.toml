include = "signoff/cal_top.limits.toml"
design = "designs/cal_top.json"
patience = 4

[vars]
lane_views = "build/cal_top/lane_views"
lane_gds = "build/cal_lane/results/asap7/cal_lane/base/6_final.gds"

[files]
synth = "build/cal_top/results/asap7/cal_top/base/1_2_yosys.v"
odb = "build/cal_top/results/asap7/cal_top/base/6_final.odb"
gds = "build/cal_top/results/asap7/cal_top/base/6_final.gds"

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

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "cal_lane"
lef = "$lane_views/cal_lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/cal_lane_slow.lib", typical = "$lane_views/cal_lane_typical.lib", fast = "$lane_views/cal_lane_fast.lib" }
