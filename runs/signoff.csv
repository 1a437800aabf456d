name,figure,value
sculptor_bse,bench_activity_end_ns,12152
sculptor_bse,bench_activity_start_ns,6794
sculptor_bse,bench_re_interval_cycles,11
sculptor_bse,bench_steering_latency_cycles,88
sculptor_bse,cell_area_um2,13373.8
sculptor_bse,core_area_um2,27876.8
sculptor_bse,die_area_um2,29378
sculptor_bse,excepted_endpoints,11526
sculptor_bse,exceptions,21
sculptor_bse,hold_slack_ns,0.007826
sculptor_bse,max_delays_ns,16
sculptor_bse,period_ns,1
sculptor_bse,power_mw,39.7821
sculptor_bse,setup_slack_ns,0.034102
sculptor_bse,synth_cells,67928
sculptor_bse,timed_endpoints,78253
sculptor_bse,wire_length_um,529544
sculptor_bse_1200,bench_activity_end_ns,12152
sculptor_bse_1200,bench_activity_start_ns,6794
sculptor_bse_1200,bench_re_interval_cycles,11
sculptor_bse_1200,bench_steering_latency_cycles,88
sculptor_bse_1200,cell_area_um2,13841.2
sculptor_bse_1200,core_area_um2,27876.8
sculptor_bse_1200,die_area_um2,29378
sculptor_bse_1200,excepted_endpoints,11612
sculptor_bse_1200,exceptions,21
sculptor_bse_1200,hold_slack_ns,0.006711
sculptor_bse_1200,max_delays_ns,16.8333
sculptor_bse_1200,period_ns,0.8333
sculptor_bse_1200,power_mw,48.5722
sculptor_bse_1200,setup_slack_ns,0.036407
sculptor_bse_1200,synth_cells,69669
sculptor_bse_1200,timed_endpoints,78343
sculptor_bse_1200,wire_length_um,545881
sculptor_bse_eco,bench_activity_end_ns,12141
sculptor_bse_eco,bench_activity_start_ns,6784
sculptor_bse_eco,bench_re_interval_cycles,11
sculptor_bse_eco,bench_steering_latency_cycles,87
sculptor_bse_eco,cell_area_um2,13437.3
sculptor_bse_eco,core_area_um2,27876.8
sculptor_bse_eco,die_area_um2,29378
sculptor_bse_eco,excepted_endpoints,11700
sculptor_bse_eco,exceptions,22
sculptor_bse_eco,hold_slack_ns,0.005521
sculptor_bse_eco,max_delays_ns,16
sculptor_bse_eco,period_ns,1
sculptor_bse_eco,power_mw,40.1098
sculptor_bse_eco,setup_slack_ns,0.040262
sculptor_bse_eco,synth_cells,68561
sculptor_bse_eco,timed_endpoints,77841
sculptor_bse_eco,wire_length_um,499183
