name,figure,value
sculptor_bse,bench_activity_end_ns,12141
sculptor_bse,bench_activity_start_ns,6784
sculptor_bse,bench_re_interval_cycles,11
sculptor_bse,bench_steering_latency_cycles,87
sculptor_bse,cell_area_um2,13368.8
sculptor_bse,core_area_um2,27876.8
sculptor_bse,die_area_um2,29378
sculptor_bse,excepted_endpoints,11692
sculptor_bse,exceptions,22
sculptor_bse,hold_slack_ns,0.00555
sculptor_bse,max_delays_ns,16
sculptor_bse,period_ns,1
sculptor_bse,power_mw,39.9973
sculptor_bse,setup_slack_ns,0.029256
sculptor_bse,synth_cells,68562
sculptor_bse,timed_endpoints,77801
sculptor_bse,wire_length_um,489326
