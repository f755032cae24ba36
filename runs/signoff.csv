name,figure,value
prestatyn_ransac,bench_cycles_per_problem,108623
prestatyn_ransac,cell_area_um2,10569.6
prestatyn_ransac,core_area_um2,42107
prestatyn_ransac,die_area_um2,44341.9
prestatyn_ransac,excepted_endpoints,330
prestatyn_ransac,exceptions,9
prestatyn_ransac,hold_slack_ns,0.013616
prestatyn_ransac,max_delays_ns,1.1
prestatyn_ransac,period_ns,1.111
prestatyn_ransac,power_mw,112.085
prestatyn_ransac,setup_slack_ns,0.095332
prestatyn_ransac,synth_cells,62383
prestatyn_ransac,timed_endpoints,61061
prestatyn_ransac,wire_length_um,742372
prestatyn_ransac-eco,bench_cycles_per_problem,108623
prestatyn_ransac-eco,cell_area_um2,10569.6
prestatyn_ransac-eco,core_area_um2,42107
prestatyn_ransac-eco,die_area_um2,44341.9
prestatyn_ransac-eco,excepted_endpoints,330
prestatyn_ransac-eco,exceptions,9
prestatyn_ransac-eco,hold_slack_ns,0.013636
prestatyn_ransac-eco,max_delays_ns,1.1
prestatyn_ransac-eco,period_ns,1.111
prestatyn_ransac-eco,power_mw,112.085
prestatyn_ransac-eco,setup_slack_ns,0.095332
prestatyn_ransac-eco,synth_cells,62166
prestatyn_ransac-eco,timed_endpoints,61067
prestatyn_ransac-eco,wire_length_um,743054
