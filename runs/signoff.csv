name,figure,value
prestatyn_ransac,bench_cycles_per_problem,108623
prestatyn_ransac,cell_area_um2,10277
prestatyn_ransac,core_area_um2,42107
prestatyn_ransac,die_area_um2,44341.9
prestatyn_ransac,excepted_endpoints,302
prestatyn_ransac,exceptions,9
prestatyn_ransac,hold_slack_ns,0.013846
prestatyn_ransac,max_delays_ns,1.1
prestatyn_ransac,period_ns,1.111
prestatyn_ransac,power_mw,111.553
prestatyn_ransac,setup_slack_ns,0.034863
prestatyn_ransac,synth_cells,61356
prestatyn_ransac,timed_endpoints,60752
prestatyn_ransac,wire_length_um,710606
prestatyn_ransac-eco,bench_cycles_per_problem,108623
prestatyn_ransac-eco,cell_area_um2,10283.5
prestatyn_ransac-eco,core_area_um2,42107
prestatyn_ransac-eco,die_area_um2,44341.9
prestatyn_ransac-eco,excepted_endpoints,302
prestatyn_ransac-eco,exceptions,9
prestatyn_ransac-eco,hold_slack_ns,0.013844
prestatyn_ransac-eco,max_delays_ns,1.1
prestatyn_ransac-eco,period_ns,1.111
prestatyn_ransac-eco,power_mw,111.558
prestatyn_ransac-eco,setup_slack_ns,0.034863
prestatyn_ransac-eco,synth_cells,62383
prestatyn_ransac-eco,timed_endpoints,60767
prestatyn_ransac-eco,wire_length_um,711531
