include = "signoff/cal_lane.limits.toml"
design = "designs/cal_lane.json"

[vars]
stage = "6_final"

[files]
synth = "build/cal_lane/results/asap7/cal_lane/base/1_2_yosys.v"
odb = "build/cal_lane/results/asap7/cal_lane/base/$stage.odb"
gds = "build/cal_lane/results/asap7/cal_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cal_lane.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cal_lane_scan.sdc"]

# core-side ports: the top registers each of them beside the lane, and keeps
# the other 400 ps of the cycle for its register, wire and skew
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "wt_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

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

# the SRAM is not in the lane; the top's bench, which tests the lane where it stands, needs its model
[[macro]]
name = "fakeram7_256x32"
