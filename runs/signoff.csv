name,figure,value
valu,bench_mixed_ops_per_cycle,0.836
valu,bench_ops_per_cycle,1
valu,cell_area_um2,3861.79
valu,core_area_um2,83968.7
valu,die_area_um2,84967.1
valu,excepted_endpoints,13388
valu,exceptions,18
valu,hold_slack_ns,0.009595
valu,max_delays_ns,9.6875
valu,period_ns,0.9375
valu,power_mw,109.117
valu,setup_slack_ns,0.02456
valu,synth_cells,12833
valu,timed_endpoints,33812
valu,wire_length_um,1.02775e+06
valu_1200,bench_mixed_ops_per_cycle,0.836
valu_1200,bench_ops_per_cycle,1
valu_1200,cell_area_um2,4375.44
valu_1200,core_area_um2,83772.5
valu_1200,die_area_um2,84967.1
valu_1200,excepted_endpoints,13957
valu_1200,exceptions,18
valu_1200,hold_slack_ns,0.010313
valu_1200,max_delays_ns,9.583
valu_1200,period_ns,0.833
valu_1200,power_mw,126.832
valu_1200,setup_slack_ns,0.002686
valu_1200,synth_cells,13279
valu_1200,timed_endpoints,34319
valu_1200,wire_length_um,1.05532e+06
valu_1200_eco2,bench_mixed_ops_per_cycle,0.836
valu_1200_eco2,bench_ops_per_cycle,1
valu_1200_eco2,cell_area_um2,4375.44
valu_1200_eco2,core_area_um2,83772.5
valu_1200_eco2,die_area_um2,84967.1
valu_1200_eco2,excepted_endpoints,13957
valu_1200_eco2,exceptions,18
valu_1200_eco2,hold_slack_ns,0.010313
valu_1200_eco2,max_delays_ns,9.583
valu_1200_eco2,period_ns,0.833
valu_1200_eco2,power_mw,126.843
valu_1200_eco2,setup_slack_ns,0.003569
valu_1200_eco2,synth_cells,13947
valu_1200_eco2,timed_endpoints,34319
valu_1200_eco2,wire_length_um,1.05635e+06
valu_eco1,bench_mixed_ops_per_cycle,0.836
valu_eco1,bench_ops_per_cycle,1
valu_eco1,cell_area_um2,3918.46
valu_eco1,core_area_um2,83772.5
valu_eco1,die_area_um2,84967.1
valu_eco1,excepted_endpoints,13615
valu_eco1,exceptions,18
valu_eco1,hold_slack_ns,0.007763
valu_eco1,max_delays_ns,9.6875
valu_eco1,period_ns,0.9375
valu_eco1,power_mw,109.171
valu_eco1,setup_slack_ns,0.024653
valu_eco1,synth_cells,13078
valu_eco1,timed_endpoints,33977
valu_eco1,wire_length_um,1.03015e+06
valu_eco2,bench_mixed_ops_per_cycle,0.836
valu_eco2,bench_ops_per_cycle,1
valu_eco2,cell_area_um2,3921.39
valu_eco2,core_area_um2,83772.5
valu_eco2,die_area_um2,84967.1
valu_eco2,excepted_endpoints,13615
valu_eco2,exceptions,18
valu_eco2,hold_slack_ns,0.007763
valu_eco2,max_delays_ns,9.6875
valu_eco2,period_ns,0.9375
valu_eco2,power_mw,109.177
valu_eco2,setup_slack_ns,0.025094
valu_eco2,synth_cells,13137
valu_eco2,timed_endpoints,33977
valu_eco2,wire_length_um,1.03066e+06
valu_lane,cell_area_um2,2293
valu_lane,core_area_um2,3389.41
valu_lane,die_area_um2,3448.81
valu_lane,excepted_endpoints,0
valu_lane,exceptions,1
valu_lane,hold_slack_ns,0.00738
valu_lane,period_ns,0.9375
valu_lane,power_mw,8.31261
valu_lane,setup_slack_ns,0.022131
valu_lane,synth_cells,13332
valu_lane,timed_endpoints,10497
valu_lane,wire_length_um,78945.4
valu_lane_1200,cell_area_um2,2371.04
valu_lane_1200,core_area_um2,3389.41
valu_lane_1200,die_area_um2,3448.81
valu_lane_1200,excepted_endpoints,0
valu_lane_1200,exceptions,1
valu_lane_1200,hold_slack_ns,0.010169
valu_lane_1200,period_ns,0.833
valu_lane_1200,power_mw,9.72553
valu_lane_1200,setup_slack_ns,0.01223
valu_lane_1200,synth_cells,13232
valu_lane_1200,timed_endpoints,10542
valu_lane_1200,wire_length_um,77868
