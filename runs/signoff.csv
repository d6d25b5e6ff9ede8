name,figure,value
cdu,bench_cycles,12392
cdu,bench_lane_points_per_cycle,9.041
cdu,bench_sorted_busy_lane_points_per_cycle,9.147
cdu,bench_sorted_lane_points_per_cycle,1.143
cdu,cell_area_um2,2951.52
cdu,core_area_um2,127289
cdu,die_area_um2,130390
cdu,excepted_endpoints,300
cdu,exceptions,14
cdu,hold_slack_ns,0.010034
cdu,max_delays_ns,1
cdu,period_ns,1
cdu,power_mw,726.587
cdu,setup_slack_ns,0.067183
cdu,synth_cells,11680
cdu,timed_endpoints,21652
cdu,wire_length_um,275185
cdu_1200,bench_cycles,12712
cdu_1200,bench_lane_points_per_cycle,9.041
cdu_1200,bench_sorted_busy_lane_points_per_cycle,9.147
cdu_1200,bench_sorted_lane_points_per_cycle,1.143
cdu_1200,cell_area_um2,3453.29
cdu_1200,core_area_um2,127289
cdu_1200,die_area_um2,130390
cdu_1200,excepted_endpoints,300
cdu_1200,exceptions,14
cdu_1200,hold_slack_ns,0.004971
cdu_1200,max_delays_ns,0.833
cdu_1200,period_ns,0.833
cdu_1200,power_mw,883.926
cdu_1200,setup_slack_ns,0.007167
cdu_1200,synth_cells,12211
cdu_1200,timed_endpoints,23146
cdu_1200,wire_length_um,345471
cdu_eco1,bench_cycles,12392
cdu_eco1,bench_lane_points_per_cycle,9.041
cdu_eco1,bench_sorted_busy_lane_points_per_cycle,9.147
cdu_eco1,bench_sorted_lane_points_per_cycle,1.143
cdu_eco1,cell_area_um2,2956.97
cdu_eco1,core_area_um2,127289
cdu_eco1,die_area_um2,130390
cdu_eco1,excepted_endpoints,300
cdu_eco1,exceptions,14
cdu_eco1,hold_slack_ns,0.010008
cdu_eco1,max_delays_ns,1
cdu_eco1,period_ns,1
cdu_eco1,power_mw,726.597
cdu_eco1,setup_slack_ns,0.051403
cdu_eco1,synth_cells,11762
cdu_eco1,timed_endpoints,21652
cdu_eco1,wire_length_um,277217
cdu_eco2,bench_cycles,12392
cdu_eco2,bench_lane_points_per_cycle,9.041
cdu_eco2,bench_sorted_busy_lane_points_per_cycle,9.147
cdu_eco2,bench_sorted_lane_points_per_cycle,1.143
cdu_eco2,cell_area_um2,2992.28
cdu_eco2,core_area_um2,127289
cdu_eco2,die_area_um2,130390
cdu_eco2,excepted_endpoints,300
cdu_eco2,exceptions,14
cdu_eco2,hold_slack_ns,0.009739
cdu_eco2,max_delays_ns,1
cdu_eco2,period_ns,1
cdu_eco2,power_mw,727.026
cdu_eco2,setup_slack_ns,0.053898
cdu_eco2,synth_cells,16736
cdu_eco2,timed_endpoints,21652
cdu_eco2,wire_length_um,277841
cdu_eco3,bench_cycles,12392
cdu_eco3,bench_lane_points_per_cycle,9.041
cdu_eco3,bench_sorted_busy_lane_points_per_cycle,9.147
cdu_eco3,bench_sorted_lane_points_per_cycle,1.143
cdu_eco3,cell_area_um2,2992.28
cdu_eco3,core_area_um2,127289
cdu_eco3,die_area_um2,130390
cdu_eco3,excepted_endpoints,300
cdu_eco3,exceptions,14
cdu_eco3,hold_slack_ns,0.009739
cdu_eco3,max_delays_ns,1
cdu_eco3,period_ns,1
cdu_eco3,power_mw,727.027
cdu_eco3,setup_slack_ns,0.050774
cdu_eco3,synth_cells,11645
cdu_eco3,timed_endpoints,21654
cdu_eco3,wire_length_um,278231
cdu_lane,bench_cycles,3275
cdu_lane,bench_lane_cycles_per_particle,9
cdu_lane,cell_area_um2,4199.33
cdu_lane,core_area_um2,12227.6
cdu_lane,die_area_um2,12705.4
cdu_lane,excepted_endpoints,0
cdu_lane,exceptions,2
cdu_lane,hold_slack_ns,0.009222
cdu_lane,period_ns,1
cdu_lane,power_mw,90.0822
cdu_lane,setup_slack_ns,0.031949
cdu_lane,synth_cells,24403
cdu_lane,timed_endpoints,19012
cdu_lane,wire_length_um,224119
cdu_lane_1200,bench_cycles,3275
cdu_lane_1200,bench_lane_cycles_per_particle,9
cdu_lane_1200,cell_area_um2,4539.86
cdu_lane_1200,core_area_um2,12906.9
cdu_lane_1200,die_area_um2,13392.1
cdu_lane_1200,excepted_endpoints,0
cdu_lane_1200,exceptions,2
cdu_lane_1200,hold_slack_ns,0.008052
cdu_lane_1200,period_ns,0.833
cdu_lane_1200,power_mw,109.015
cdu_lane_1200,setup_slack_ns,0.020801
cdu_lane_1200,synth_cells,27163
cdu_lane_1200,timed_endpoints,19012
cdu_lane_1200,wire_length_um,230636
cdu_lane_eco2,bench_cycles,3275
cdu_lane_eco2,bench_lane_cycles_per_particle,9
cdu_lane_eco2,cell_area_um2,4229.6
cdu_lane_eco2,core_area_um2,12227.6
cdu_lane_eco2,die_area_um2,12705.4
cdu_lane_eco2,excepted_endpoints,0
cdu_lane_eco2,exceptions,2
cdu_lane_eco2,hold_slack_ns,0.008788
cdu_lane_eco2,period_ns,1
cdu_lane_eco2,power_mw,90.1288
cdu_lane_eco2,setup_slack_ns,0.03195
cdu_lane_eco2,synth_cells,27892
cdu_lane_eco2,timed_endpoints,19012
cdu_lane_eco2,wire_length_um,224669
