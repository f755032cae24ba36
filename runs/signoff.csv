name,figure,value
prestatyn_ransac,bench_cycles_per_problem,120015
prestatyn_ransac,cell_area_um2,10777.7
prestatyn_ransac,core_area_um2,42107
prestatyn_ransac,die_area_um2,44341.9
prestatyn_ransac,excepted_endpoints,258
prestatyn_ransac,exceptions,9
prestatyn_ransac,hold_slack_ns,0.006302
prestatyn_ransac,max_delays_ns,0.965
prestatyn_ransac,period_ns,1
prestatyn_ransac,power_mw,112.96
prestatyn_ransac,setup_slack_ns,0.035929
prestatyn_ransac,synth_cells,57728
prestatyn_ransac,timed_endpoints,66465
prestatyn_ransac,wire_length_um,675534
