include = "signoff/cal_lane.limits.toml"
design = "designs/cal_lane.json"

# variant: the lane's flow variant (make's VARIANT); odb: a database other
# than the variant's final one
[vars]
variant = "base"
odb = "build/cal_lane/results/asap7/cal_lane/$variant/6_final.odb"

[files]
synth = "build/cal_lane/results/asap7/cal_lane/$variant/1_2_yosys.v"
odb = "$odb"
gds = "build/cal_lane/results/asap7/cal_lane/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cal_lane.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cal_lane_scan.sdc"]

# core-side ports: the top registers each of them beside the lane and keeps
# 600 ps of the cycle for its register, wire and skew, which leaves 370 ps
# inside the lane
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

# crossings between lane_clk (with lane_half_clk) and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.record_enable_in", "u_out_fifo.flush_in", "u_out_fifo.start_in", "u_out_fifo.overflow", "u_out_fifo.read_gray", "u_out_fifo.read_pointer[4]", "u_out_fifo.write_gray", "u_out_fifo.write_pointer[4]", "u_rec_fifo.drop_toggle", "u_rec_fifo.read_gray", "u_rec_fifo.read_pointer[2]", "u_rec_fifo.write_gray", "u_rec_fifo.write_pointer[2]", "u_staging.ack", "u_staging.request", "u_weights.valid", "u_control.u_lane_reset.stage[1]"]
reason = "Gray pointers of the output and record FIFOs (the pointer MSB is the Gray MSB, merged by synthesis), toggles of the weight handshake and drop events, and single control levels: alignment controls, record enable, overflow flag, slice valid bits and the released lane reset, which the core side takes through a plain synchronizer so that it also asserts on a core edge"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.g_entry[*].stored", "u_rec_fifo.g_entry[*].stored"]
reason = "FIFO entries are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_staging.g_entry[*].stored", "u_staging.load_slice"]
reason = "the staged weights and their slice number are held until the lane has taken the synchronized request toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lane_rst_n", "core_rst_n"]
reason = "the raw resets, each into reset synchronizers of the domains that take them"

# the SRAM is not in the lane; the top's bench, which tests the lane where it stands, needs its model
[[macro]]
name = "fakeram7_256x32"
