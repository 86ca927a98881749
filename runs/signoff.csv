name,figure,value
cal_lane,bench_samples_per_kcycle,32000
cal_lane,cell_area_um2,3534.82
cal_lane,core_area_um2,5863.26
cal_lane,die_area_um2,6198.72
cal_lane,excepted_endpoints,8776
cal_lane,exceptions,8
cal_lane,hold_slack_ns,0.008245
cal_lane,max_delays_ns,11
cal_lane,period_ns,1
cal_lane,power_mw,10.4716
cal_lane,setup_slack_ns,0.13558
cal_lane,synth_cells,17711
cal_lane,timed_endpoints,19705
cal_lane,wire_length_um,94516.8
cal_top,bench_samples_per_kcycle,32000
cal_top,cell_area_um2,3519.48
cal_top,core_area_um2,143652
cal_top,die_area_um2,144639
cal_top,excepted_endpoints,4520
cal_top,exceptions,13
cal_top,hold_slack_ns,0.007588
cal_top,max_delays_ns,11
cal_top,multicycles,3
cal_top,period_ns,1
cal_top,power_mw,127.358
cal_top,setup_slack_ns,0.025136
cal_top,synth_cells,17021
cal_top,timed_endpoints,18950
cal_top,wire_length_um,643268
