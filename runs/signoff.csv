name,figure,value
valu,bench_mixed_ops_per_cycle,0.836
valu,bench_ops_per_cycle,1
valu,cell_area_um2,3740.57
valu,core_area_um2,83968.7
valu,die_area_um2,84967.1
valu,excepted_endpoints,13403
valu,exceptions,18
valu,hold_slack_ns,0.009822
valu,max_delays_ns,9.6875
valu,period_ns,0.9375
valu,power_mw,107.563
valu,setup_slack_ns,0.044864
valu,synth_cells,12900
valu,timed_endpoints,33827
valu,wire_length_um,1.02155e+06
valu_lane,cell_area_um2,2267.66
valu_lane,core_area_um2,3389.41
valu_lane,die_area_um2,3448.81
valu_lane,excepted_endpoints,0
valu_lane,exceptions,1
valu_lane,hold_slack_ns,0.008841
valu_lane,period_ns,0.9375
valu_lane,power_mw,8.16475
valu_lane,setup_slack_ns,0.029027
valu_lane,synth_cells,13103
valu_lane,timed_endpoints,10497
valu_lane,wire_length_um,76703.6
