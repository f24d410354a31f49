name,figure,value
corr_tile,bench_columns,24
corr_tile,bench_cycles,35527
corr_tile,bench_pass_cycles,512
corr_tile,bench_steady_start_ns,2992
corr_tile,cell_area_um2,5015.42
corr_tile,core_area_um2,9934.4
corr_tile,die_area_um2,12053
corr_tile,excepted_endpoints,0
corr_tile,exceptions,4
corr_tile,hold_slack_ns,0.01289
corr_tile,period_ns,1.111
corr_tile,power_mw,25.4183
corr_tile,setup_slack_ns,0.083005
corr_tile,synth_cells,27282
corr_tile,timed_endpoints,27335
corr_tile,wire_length_um,174781
l2c_corr,bench_columns,24
l2c_corr,bench_cycles,35527
l2c_corr,bench_pass_cycles,512
l2c_corr,bench_steady_start_ns,2992
l2c_corr,cell_area_um2,4335.54
l2c_corr,core_area_um2,85548.4
l2c_corr,die_area_um2,86894.5
l2c_corr,excepted_endpoints,1648
l2c_corr,exceptions,23
l2c_corr,hold_slack_ns,0.004847
l2c_corr,hypothesis_ms_per_kcycle,187.5
l2c_corr,max_delays_ns,1
l2c_corr,period_ns,1.111
l2c_corr,power_mw,137.63
l2c_corr,setup_slack_ns,0.072154
l2c_corr,synth_cells,17208
l2c_corr,timed_endpoints,31833
l2c_corr,wire_length_um,518890
