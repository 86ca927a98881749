include = "signoff/cal_top.limits.toml"
design = "designs/cal_top.json"
patience = 4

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

[[macro]]
name = "fakeram7_256x32"
