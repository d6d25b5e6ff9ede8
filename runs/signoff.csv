name,figure,value
cdu_lane,bench_cycles,3274
cdu_lane,bench_lane_cycles_per_particle,9
cdu_lane,cell_area_um2,4199.33
cdu_lane,core_area_um2,12227.6
cdu_lane,die_area_um2,12705.4
cdu_lane,excepted_endpoints,0
cdu_lane,exceptions,2
cdu_lane,hold_slack_ns,0.009222
cdu_lane,period_ns,1
cdu_lane,power_mw,90.084
cdu_lane,setup_slack_ns,0.031949
cdu_lane,synth_cells,24403
cdu_lane,timed_endpoints,19012
cdu_lane,wire_length_um,224119
