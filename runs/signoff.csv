name,figure,value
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
