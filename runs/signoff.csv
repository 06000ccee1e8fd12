name,figure,value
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
