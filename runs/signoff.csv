name,figure,value
srs_lane,bench_cmacs_per_lane,1
srs_lane,bench_cycles,335856
srs_lane,bench_user_hop_cycles,4913
srs_lane,cell_area_um2,7329
srs_lane,core_area_um2,41943.7
srs_lane,die_area_um2,42947.3
srs_lane,excepted_endpoints,0
srs_lane,exceptions,4
srs_lane,hold_slack_ns,0.003366
srs_lane,period_ns,1.111
srs_lane,power_mw,68.0969
srs_lane,setup_slack_ns,0.011075
srs_lane,synth_cells,29947
srs_lane,timed_endpoints,40028
srs_lane,wire_length_um,446748
srs_solver,bench_cmacs_per_lane,1
srs_solver,bench_cycles,335856
srs_solver,bench_user_hop_cycles,4913
srs_solver,cell_area_um2,4707.23
srs_solver,core_area_um2,11367.9
srs_solver,die_area_um2,11923.2
srs_solver,excepted_endpoints,0
srs_solver,exceptions,4
srs_solver,hold_slack_ns,0.004147
srs_solver,period_ns,1.111
srs_solver,power_mw,16.4512
srs_solver,setup_slack_ns,0.016342
srs_solver,synth_cells,29225
srs_solver,timed_endpoints,13034
srs_solver,wire_length_um,200362
srs_solver_eco,bench_cmacs_per_lane,1
srs_solver_eco,bench_cycles,335856
srs_solver_eco,bench_user_hop_cycles,4913
srs_solver_eco,cell_area_um2,4446.08
srs_solver_eco,core_area_um2,11367.9
srs_solver_eco,die_area_um2,11923.2
srs_solver_eco,excepted_endpoints,0
srs_solver_eco,exceptions,4
srs_solver_eco,hold_slack_ns,0.00184
srs_solver_eco,period_ns,1.111
srs_solver_eco,power_mw,16.1792
srs_solver_eco,setup_slack_ns,0.006015
srs_solver_eco,synth_cells,30349
srs_solver_eco,timed_endpoints,12542
srs_solver_eco,wire_length_um,195369
