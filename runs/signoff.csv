name,figure,value
demod-a0,bench_msym_per_s,50.34
demod-a0,bench_nominal_end_ns,45230
demod-a0,bench_nominal_start_ns,243
demod-a0,cell_area_um2,1.28767e+06
demod-a0,core_area_um2,3.69953e+06
demod-a0,die_area_um2,3.736e+06
demod-a0,excepted_endpoints,2802
demod-a0,exceptions,28
demod-a0,hold_slack_ns,0.076602
demod-a0,max_delays_ns,39
demod-a0,period_ns,7.142
demod-a0,power_mw,152.4
demod-a0,setup_slack_ns,0.082893
demod-a0,synth_cells,114508
demod-a0,timed_endpoints,41696
demod-a0,wire_length_um,4.4816e+06
demod-a1,bench_msym_per_s,50.34
demod-a1,bench_nominal_end_ns,45230
demod-a1,bench_nominal_start_ns,243
demod-a1,cell_area_um2,1.28767e+06
demod-a1,core_area_um2,3.69953e+06
demod-a1,die_area_um2,3.736e+06
demod-a1,excepted_endpoints,2792
demod-a1,exceptions,28
demod-a1,hold_slack_ns,0.077799
demod-a1,max_delays_ns,39
demod-a1,period_ns,7.142
demod-a1,power_mw,152.477
demod-a1,setup_slack_ns,0.089869
demod-a1,synth_cells,114977
demod-a1,timed_endpoints,41686
demod-a1,wire_length_um,4.51135e+06
