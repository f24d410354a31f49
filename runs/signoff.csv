name,figure,value
corr_tile,bench_columns,24
corr_tile,bench_cycles,35524
corr_tile,bench_loop_update_cycles,176
corr_tile,bench_pass_cycles,512
corr_tile,bench_steady_start_ns,2992
corr_tile,cell_area_um2,5027.65
corr_tile,core_area_um2,9934.4
corr_tile,die_area_um2,12053
corr_tile,excepted_endpoints,0
corr_tile,exceptions,4
corr_tile,hold_slack_ns,0.006424
corr_tile,period_ns,1.111
corr_tile,power_mw,19.6244
corr_tile,setup_slack_ns,0.156791
corr_tile,synth_cells,27957
corr_tile,timed_endpoints,27403
corr_tile,wire_length_um,174127
corr_tile_1ghz,bench_columns,24
corr_tile_1ghz,bench_cycles,35544
corr_tile_1ghz,bench_loop_update_cycles,176
corr_tile_1ghz,bench_pass_cycles,512
corr_tile_1ghz,bench_steady_start_ns,2712
corr_tile_1ghz,cell_area_um2,5027.65
corr_tile_1ghz,core_area_um2,9934.4
corr_tile_1ghz,die_area_um2,12053
corr_tile_1ghz,excepted_endpoints,0
corr_tile_1ghz,exceptions,4
corr_tile_1ghz,hold_slack_ns,0.006424
corr_tile_1ghz,period_ns,1
corr_tile_1ghz,power_mw,21.7756
corr_tile_1ghz,setup_slack_ns,0.049191
corr_tile_1ghz,synth_cells,27957
corr_tile_1ghz,timed_endpoints,27403
corr_tile_1ghz,wire_length_um,174127
l2c_corr,bench_columns,24
l2c_corr,bench_cycles,35524
l2c_corr,bench_loop_update_cycles,176
l2c_corr,bench_pass_cycles,512
l2c_corr,bench_steady_start_ns,2992
l2c_corr,cell_area_um2,4409.5
l2c_corr,core_area_um2,85548.4
l2c_corr,die_area_um2,86894.5
l2c_corr,excepted_endpoints,1642
l2c_corr,exceptions,23
l2c_corr,hold_slack_ns,0.006036
l2c_corr,hypothesis_ms_per_kcycle,187.5
l2c_corr,max_delays_ns,1
l2c_corr,period_ns,1.111
l2c_corr,power_mw,102.532
l2c_corr,setup_slack_ns,0.152121
l2c_corr,synth_cells,17936
l2c_corr,timed_endpoints,32558
l2c_corr,wire_length_um,488295
l2c_corr_1ghz,bench_columns,24
l2c_corr_1ghz,bench_cycles,35544
l2c_corr_1ghz,bench_loop_update_cycles,176
l2c_corr_1ghz,bench_pass_cycles,512
l2c_corr_1ghz,bench_steady_start_ns,2712
l2c_corr_1ghz,cell_area_um2,4409.5
l2c_corr_1ghz,core_area_um2,85548.4
l2c_corr_1ghz,die_area_um2,86894.5
l2c_corr_1ghz,excepted_endpoints,1642
l2c_corr_1ghz,exceptions,23
l2c_corr_1ghz,hold_slack_ns,0.006036
l2c_corr_1ghz,hypothesis_ms_per_kcycle,187.5
l2c_corr_1ghz,max_delays_ns,1
l2c_corr_1ghz,period_ns,1
l2c_corr_1ghz,power_mw,113.123
l2c_corr_1ghz,setup_slack_ns,0.044521
l2c_corr_1ghz,synth_cells,17936
l2c_corr_1ghz,timed_endpoints,32558
l2c_corr_1ghz,wire_length_um,488295
