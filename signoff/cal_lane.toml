include = "signoff/cal_lane.limits.toml"
design = "designs/cal_lane.json"

[files]
synth = "build/cal_lane/results/asap7/cal_lane/base/1_2_yosys.v"
odb = "build/cal_lane/results/asap7/cal_lane/base/6_final.odb"
gds = "build/cal_lane/results/asap7/cal_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cal_lane.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cal_lane_scan.sdc"]

# the SRAM is not in the lane; the top's bench, which tests the lane where it stands, needs its model
[[macro]]
name = "fakeram7_256x32"
