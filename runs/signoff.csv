name,figure,value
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
