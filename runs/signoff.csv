name,figure,value
aldeburgh_corr,bench_channels_per_block,66
aldeburgh_corr,bench_correction_latency_cycles,75
aldeburgh_corr,bench_epoch_exit_spread_cycles,0
aldeburgh_corr,cell_area_um2,5551.7
aldeburgh_corr,core_area_um2,45951.6
aldeburgh_corr,die_area_um2,47853.3
aldeburgh_corr,excepted_endpoints,1686
aldeburgh_corr,exceptions,44
aldeburgh_corr,hold_slack_ns,0.005375
aldeburgh_corr,max_delays_ns,7.366
aldeburgh_corr,period_ns,0.833
aldeburgh_corr,power_mw,204.31
aldeburgh_corr,setup_slack_ns,0.031518
aldeburgh_corr,synth_cells,28599
aldeburgh_corr,timed_endpoints,33834
aldeburgh_corr,wire_length_um,472233
corr_engine,cell_area_um2,1137.34
corr_engine,core_area_um2,1470.22
corr_engine,die_area_um2,1558.93
corr_engine,excepted_endpoints,0
corr_engine,exceptions,2
corr_engine,hold_slack_ns,0.015948
corr_engine,period_ns,0.833
corr_engine,power_mw,5.50992
corr_engine,setup_slack_ns,0.042115
corr_engine,synth_cells,7421
corr_engine,timed_endpoints,4504
corr_engine,wire_length_um,34683.3
