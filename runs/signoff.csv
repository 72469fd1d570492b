name,figure,value
sle_engine,bench_evaluations_per_cycle,32
sle_engine,bench_peak_end_ns,11660.5
sle_engine,bench_peak_start_ns,9891.5
sle_engine,cell_area_um2,4748.71
sle_engine,core_area_um2,87406
sle_engine,die_area_um2,87500
sle_engine,excepted_endpoints,6645
sle_engine,exceptions,22
sle_engine,hold_slack_ns,0.002172
sle_engine,max_delays_ns,1.8
sle_engine,period_ns,1
sle_engine,power_mw,111.724
sle_engine,setup_slack_ns,0.010982
sle_engine,synth_cells,24021
sle_engine,timed_endpoints,45107
sle_engine,wire_length_um,525828
sle_tile,bench_evaluations_per_cycle,32
sle_tile,bench_peak_end_ns,11660.5
sle_tile,bench_peak_start_ns,9891.5
sle_tile,cell_area_um2,3028.18
sle_tile,core_area_um2,5921.3
sle_tile,die_area_um2,6258.39
sle_tile,excepted_endpoints,0
sle_tile,exceptions,1
sle_tile,hold_slack_ns,0.004868
sle_tile,period_ns,1
sle_tile,power_mw,3.82695
sle_tile,setup_slack_ns,0.022117
sle_tile,synth_cells,22497
sle_tile,timed_endpoints,11672
sle_tile,wire_length_um,166339
