name,figure,value
aldeburgh_corr,bench_channels_per_block,88
aldeburgh_corr,bench_correction_latency_cycles,75
aldeburgh_corr,bench_epoch_exit_spread_cycles,0
aldeburgh_corr,cell_area_um2,5467.14
aldeburgh_corr,core_area_um2,51855.5
aldeburgh_corr,die_area_um2,53916
aldeburgh_corr,excepted_endpoints,1686
aldeburgh_corr,exceptions,44
aldeburgh_corr,hold_slack_ns,-0.000542
aldeburgh_corr,max_delays_ns,7.366
aldeburgh_corr,period_ns,0.833
aldeburgh_corr,power_mw,216.768
aldeburgh_corr,setup_slack_ns,0.01151
aldeburgh_corr,synth_cells,28712
aldeburgh_corr,timed_endpoints,33502
aldeburgh_corr,wire_length_um,527036
corr_engine,cell_area_um2,1153.77
corr_engine,core_area_um2,1470.22
corr_engine,die_area_um2,1558.93
corr_engine,excepted_endpoints,0
corr_engine,exceptions,2
corr_engine,hold_slack_ns,0.017709
corr_engine,period_ns,0.833
corr_engine,power_mw,5.72801
corr_engine,setup_slack_ns,0.046319
corr_engine,synth_cells,7421
corr_engine,timed_endpoints,4504
corr_engine,wire_length_um,35023.9
