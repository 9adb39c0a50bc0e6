name,figure,value
demod-a0,bench_msym_per_s,50.34
demod-a0,bench_nominal_end_ns,45230
demod-a0,bench_nominal_start_ns,243
demod-a0,cell_area_um2,1.28573e+06
demod-a0,core_area_um2,3.69953e+06
demod-a0,die_area_um2,3.736e+06
demod-a0,excepted_endpoints,2796
demod-a0,exceptions,28
demod-a0,hold_slack_ns,0.077626
demod-a0,max_delays_ns,39
demod-a0,period_ns,7.142
demod-a0,power_mw,151.208
demod-a0,setup_slack_ns,0.11111
demod-a0,synth_cells,114650
demod-a0,timed_endpoints,41642
demod-a0,wire_length_um,4.35396e+06
demod-a1,bench_msym_per_s,50.34
demod-a1,bench_nominal_end_ns,45230
demod-a1,bench_nominal_start_ns,243
demod-a1,cell_area_um2,1.28573e+06
demod-a1,core_area_um2,3.69953e+06
demod-a1,die_area_um2,3.736e+06
demod-a1,excepted_endpoints,2786
demod-a1,exceptions,28
demod-a1,hold_slack_ns,0.078309
demod-a1,max_delays_ns,39
demod-a1,period_ns,7.142
demod-a1,power_mw,151.293
demod-a1,setup_slack_ns,0.102617
demod-a1,synth_cells,114672
demod-a1,timed_endpoints,41632
demod-a1,wire_length_um,4.38362e+06
