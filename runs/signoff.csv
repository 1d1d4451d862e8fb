name,figure,value
dla_pair,bench_cycles,4435
dla_pair,bench_peak_end_ns,29303
dla_pair,bench_peak_start_ns,8888
dla_pair,bench_samples_per_cycle,8
dla_pair,bench_window_end_ns,16995
dla_pair,bench_window_start_ns,8745
dla_pair,cell_area_um2,331422
dla_pair,core_area_um2,775199
dla_pair,die_area_um2,802691
dla_pair,excepted_endpoints,12
dla_pair,exceptions,4
dla_pair,hold_slack_ns,0.064081
dla_pair,max_delays_ns,4
dla_pair,period_ns,7.5
dla_pair,power_mw,33.5795
dla_pair,setup_slack_ns,1.00988
dla_pair,synth_cells,16997
dla_pair,timed_endpoints,22929
dla_pair,wire_length_um,793411
dla_top,bench_cycles,4435
dla_top,bench_peak_end_ns,29303
dla_top,bench_peak_start_ns,8888
dla_top,bench_samples_per_cycle,8
dla_top,bench_window_end_ns,16995
dla_top,bench_window_start_ns,8745
dla_top,cell_area_um2,335564
dla_top,core_area_um2,4.21042e+06
dla_top,die_area_um2,4.545e+06
dla_top,excepted_endpoints,276
dla_top,exceptions,18
dla_top,hold_slack_ns,0.105072
dla_top,max_delays_ns,42.5
dla_top,multicycles,1
dla_top,period_ns,7.5
dla_top,power_mw,154.911
dla_top,setup_slack_ns,0.554285
dla_top,synth_cells,11443
dla_top,timed_endpoints,27214
dla_top,wire_length_um,2.17912e+06
