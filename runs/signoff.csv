name,figure,value
antenna_pair,bench_latency_cycles,1039
antenna_pair,bench_symbol_cycles,1035
antenna_pair,cell_area_um2,607869
antenna_pair,core_area_um2,1.62947e+06
antenna_pair,die_area_um2,1.65164e+06
antenna_pair,excepted_endpoints,8
antenna_pair,exceptions,7
antenna_pair,hold_slack_ns,0.08605
antenna_pair,max_delays_ns,8.68
antenna_pair,period_ns,8.68
antenna_pair,power_mw,29.9594
antenna_pair,setup_slack_ns,0.720611
antenna_pair,synth_cells,23818
antenna_pair,timed_endpoints,29159
antenna_pair,wire_length_um,1.79387e+06
antenna_pair-1.1,bench_latency_cycles,1039
antenna_pair-1.1,bench_symbol_cycles,1035
antenna_pair-1.1,cell_area_um2,618444
antenna_pair-1.1,core_area_um2,1.62947e+06
antenna_pair-1.1,die_area_um2,1.65164e+06
antenna_pair-1.1,excepted_endpoints,8
antenna_pair-1.1,exceptions,7
antenna_pair-1.1,hold_slack_ns,0.086403
antenna_pair-1.1,max_delays_ns,8.68
antenna_pair-1.1,period_ns,8.68
antenna_pair-1.1,power_mw,29.9645
antenna_pair-1.1,setup_slack_ns,0.720386
antenna_pair-1.1,synth_cells,23818
antenna_pair-1.1,timed_endpoints,29159
antenna_pair-1.1,wire_length_um,1.80133e+06
antenna_pair-1.3,bench_latency_cycles,1039
antenna_pair-1.3,bench_symbol_cycles,1035
antenna_pair-1.3,cell_area_um2,616040
antenna_pair-1.3,core_area_um2,1.62947e+06
antenna_pair-1.3,die_area_um2,1.65164e+06
antenna_pair-1.3,excepted_endpoints,8
antenna_pair-1.3,exceptions,7
antenna_pair-1.3,hold_slack_ns,0.082476
antenna_pair-1.3,max_delays_ns,8.68
antenna_pair-1.3,period_ns,8.68
antenna_pair-1.3,power_mw,30.1683
antenna_pair-1.3,setup_slack_ns,0.995068
antenna_pair-1.3,synth_cells,24266
antenna_pair-1.3,timed_endpoints,29159
antenna_pair-1.3,wire_length_um,1.80486e+06
antenna_pair-2.0,bench_latency_cycles,1039
antenna_pair-2.0,bench_symbol_cycles,1035
antenna_pair-2.0,cell_area_um2,616040
antenna_pair-2.0,core_area_um2,1.62947e+06
antenna_pair-2.0,die_area_um2,1.65164e+06
antenna_pair-2.0,excepted_endpoints,8
antenna_pair-2.0,exceptions,7
antenna_pair-2.0,hold_slack_ns,0.082476
antenna_pair-2.0,max_delays_ns,7.8125
antenna_pair-2.0,period_ns,7.8125
antenna_pair-2.0,power_mw,33.5192
antenna_pair-2.0,setup_slack_ns,0.127568
antenna_pair-2.0,synth_cells,24266
antenna_pair-2.0,timed_endpoints,29159
antenna_pair-2.0,wire_length_um,1.80486e+06
antenna_pair-3.0,bench_latency_cycles,1039
antenna_pair-3.0,bench_symbol_cycles,1035
antenna_pair-3.0,cell_area_um2,621657
antenna_pair-3.0,core_area_um2,1.0882e+06
antenna_pair-3.0,die_area_um2,1.43532e+06
antenna_pair-3.0,excepted_endpoints,8
antenna_pair-3.0,exceptions,7
antenna_pair-3.0,hold_slack_ns,0.127993
antenna_pair-3.0,max_delays_ns,7.8125
antenna_pair-3.0,period_ns,7.8125
antenna_pair-3.0,power_mw,33.967
antenna_pair-3.0,setup_slack_ns,0.17673
antenna_pair-3.0,synth_cells,24266
antenna_pair-3.0,timed_endpoints,29159
antenna_pair-3.0,wire_length_um,1.93588e+06
tracker_top,bench_latency_cycles,1066
tracker_top,bench_symbol_cycles,1066
tracker_top,cell_area_um2,666422
tracker_top,core_area_um2,1.26422e+06
tracker_top,die_area_um2,8.51131e+06
tracker_top,excepted_endpoints,246
tracker_top,exceptions,14
tracker_top,hold_slack_ns,0.03389
tracker_top,max_delays_ns,41.23
tracker_top,period_ns,8.68
tracker_top,power_mw,127.944
tracker_top,setup_slack_ns,2.01346
tracker_top,synth_cells,14130
tracker_top,timed_endpoints,35108
tracker_top,wire_length_um,2.29184e+06
tracker_top-1.1,bench_latency_cycles,1066
tracker_top-1.1,bench_symbol_cycles,1066
tracker_top-1.1,cell_area_um2,681768
tracker_top-1.1,core_area_um2,1.26422e+06
tracker_top-1.1,die_area_um2,8.51131e+06
tracker_top-1.1,excepted_endpoints,246
tracker_top-1.1,exceptions,14
tracker_top-1.1,hold_slack_ns,0.03388
tracker_top-1.1,max_delays_ns,41.23
tracker_top-1.1,period_ns,8.68
tracker_top-1.1,power_mw,127.957
tracker_top-1.1,setup_slack_ns,2.01194
tracker_top-1.1,synth_cells,14206
tracker_top-1.1,timed_endpoints,35270
tracker_top-1.1,wire_length_um,2.34109e+06
tracker_top-1.2,bench_latency_cycles,1066
tracker_top-1.2,bench_symbol_cycles,1066
tracker_top-1.2,cell_area_um2,681768
tracker_top-1.2,core_area_um2,1.26422e+06
tracker_top-1.2,die_area_um2,8.51131e+06
tracker_top-1.2,excepted_endpoints,246
tracker_top-1.2,exceptions,14
tracker_top-1.2,hold_slack_ns,0.03388
tracker_top-1.2,max_delays_ns,41.23
tracker_top-1.2,period_ns,8.68
tracker_top-1.2,power_mw,127.958
tracker_top-1.2,setup_slack_ns,2.01183
tracker_top-1.2,synth_cells,14213
tracker_top-1.2,timed_endpoints,35270
tracker_top-1.2,wire_length_um,2.34372e+06
tracker_top-1.3,bench_latency_cycles,1066
tracker_top-1.3,bench_symbol_cycles,1066
tracker_top-1.3,cell_area_um2,682427
tracker_top-1.3,core_area_um2,1.26422e+06
tracker_top-1.3,die_area_um2,8.51131e+06
tracker_top-1.3,excepted_endpoints,256
tracker_top-1.3,exceptions,14
tracker_top-1.3,hold_slack_ns,0.059856
tracker_top-1.3,max_delays_ns,41.23
tracker_top-1.3,period_ns,8.68
tracker_top-1.3,power_mw,128.79
tracker_top-1.3,setup_slack_ns,2.02583
tracker_top-1.3,synth_cells,14259
tracker_top-1.3,timed_endpoints,35302
tracker_top-1.3,wire_length_um,2.28927e+06
tracker_top-2.0,bench_latency_cycles,1066
tracker_top-2.0,bench_symbol_cycles,1066
tracker_top-2.0,cell_area_um2,678733
tracker_top-2.0,core_area_um2,1.26422e+06
tracker_top-2.0,die_area_um2,8.51131e+06
tracker_top-2.0,excepted_endpoints,246
tracker_top-2.0,exceptions,14
tracker_top-2.0,hold_slack_ns,0.061686
tracker_top-2.0,max_delays_ns,40.3625
tracker_top-2.0,period_ns,7.8125
tracker_top-2.0,power_mw,143.078
tracker_top-2.0,setup_slack_ns,1.36614
tracker_top-2.0,synth_cells,14204
tracker_top-2.0,timed_endpoints,35270
tracker_top-2.0,wire_length_um,2.29056e+06
tracker_top-2.1,bench_latency_cycles,1066
tracker_top-2.1,bench_symbol_cycles,1066
tracker_top-2.1,cell_area_um2,676728
tracker_top-2.1,core_area_um2,1.26422e+06
tracker_top-2.1,die_area_um2,8.51131e+06
tracker_top-2.1,excepted_endpoints,256
tracker_top-2.1,exceptions,14
tracker_top-2.1,hold_slack_ns,0.045072
tracker_top-2.1,max_delays_ns,40.3625
tracker_top-2.1,period_ns,7.8125
tracker_top-2.1,power_mw,142.945
tracker_top-2.1,setup_slack_ns,1.26302
tracker_top-2.1,synth_cells,14285
tracker_top-2.1,timed_endpoints,35302
tracker_top-2.1,wire_length_um,2.30248e+06
tracker_top-3.0,bench_latency_cycles,1066
tracker_top-3.0,bench_symbol_cycles,1066
tracker_top-3.0,cell_area_um2,681033
tracker_top-3.0,core_area_um2,1.08031e+06
tracker_top-3.0,die_area_um2,7.41899e+06
tracker_top-3.0,excepted_endpoints,246
tracker_top-3.0,exceptions,14
tracker_top-3.0,hold_slack_ns,0.039146
tracker_top-3.0,max_delays_ns,40.3625
tracker_top-3.0,period_ns,7.8125
tracker_top-3.0,power_mw,145.03
tracker_top-3.0,setup_slack_ns,1.63899
tracker_top-3.0,synth_cells,14245
tracker_top-3.0,timed_endpoints,35270
tracker_top-3.0,wire_length_um,2.29497e+06
tracker_top-3.1,bench_latency_cycles,1066
tracker_top-3.1,bench_symbol_cycles,1066
tracker_top-3.1,cell_area_um2,677711
tracker_top-3.1,core_area_um2,1.08031e+06
tracker_top-3.1,die_area_um2,7.41899e+06
tracker_top-3.1,excepted_endpoints,256
tracker_top-3.1,exceptions,14
tracker_top-3.1,hold_slack_ns,0.06392
tracker_top-3.1,max_delays_ns,40.3625
tracker_top-3.1,period_ns,7.8125
tracker_top-3.1,power_mw,144.889
tracker_top-3.1,setup_slack_ns,1.48543
tracker_top-3.1,synth_cells,14261
tracker_top-3.1,timed_endpoints,35302
tracker_top-3.1,wire_length_um,2.29736e+06
