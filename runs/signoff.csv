name,figure,value
srs_lane,bench_cmacs_per_lane,1
srs_lane,bench_cycles,335856
srs_lane,bench_user_hop_cycles,4913
srs_lane,cell_area_um2,7420.72
srs_lane,core_area_um2,41943.7
srs_lane,die_area_um2,42947.3
srs_lane,excepted_endpoints,0
srs_lane,exceptions,4
srs_lane,hold_slack_ns,0.001503
srs_lane,period_ns,1.111
srs_lane,power_mw,68.4191
srs_lane,setup_slack_ns,0.00377
srs_lane,synth_cells,29947
srs_lane,timed_endpoints,40028
srs_lane,wire_length_um,491946
srs_solver,bench_cmacs_per_lane,1
srs_solver,bench_cycles,335856
srs_solver,bench_user_hop_cycles,4913
srs_solver,cell_area_um2,4445.54
srs_solver,core_area_um2,11367.9
srs_solver,die_area_um2,11923.2
srs_solver,excepted_endpoints,0
srs_solver,exceptions,4
srs_solver,hold_slack_ns,0.006588
srs_solver,period_ns,1.111
srs_solver,power_mw,16.204
srs_solver,setup_slack_ns,0.00588
srs_solver,synth_cells,27732
srs_solver,timed_endpoints,12542
srs_solver,wire_length_um,195823
srs_solver_eco,bench_cmacs_per_lane,1
srs_solver_eco,bench_cycles,335856
srs_solver_eco,bench_user_hop_cycles,4913
srs_solver_eco,cell_area_um2,4448.59
srs_solver_eco,core_area_um2,11367.9
srs_solver_eco,die_area_um2,11923.2
srs_solver_eco,excepted_endpoints,0
srs_solver_eco,exceptions,4
srs_solver_eco,hold_slack_ns,0.0012
srs_solver_eco,period_ns,1.111
srs_solver_eco,power_mw,16.2051
srs_solver_eco,setup_slack_ns,0.00557
srs_solver_eco,synth_cells,30374
srs_solver_eco,timed_endpoints,12542
srs_solver_eco,wire_length_um,195884
