name,figure,value
dla_pair,bench_cycles,4435
dla_pair,bench_peak_end_ns,29303
dla_pair,bench_peak_start_ns,8888
dla_pair,bench_samples_per_cycle,8
dla_pair,bench_window_end_ns,16995
dla_pair,bench_window_start_ns,8745
dla_pair,cell_area_um2,328604
dla_pair,core_area_um2,775199
dla_pair,die_area_um2,802691
dla_pair,excepted_endpoints,16
dla_pair,exceptions,4
dla_pair,hold_slack_ns,0.067512
dla_pair,max_delays_ns,4
dla_pair,period_ns,7.5
dla_pair,power_mw,34.1349
dla_pair,setup_slack_ns,1.2024
dla_pair,synth_cells,17025
dla_pair,timed_endpoints,33139
dla_pair,wire_length_um,868242
dla_pair_150,bench_cycles,4437
dla_pair_150,bench_peak_end_ns,26057
dla_pair_150,bench_peak_start_ns,7913
dla_pair_150,bench_samples_per_cycle,8
dla_pair_150,bench_window_end_ns,15118
dla_pair_150,bench_window_start_ns,7786
dla_pair_150,cell_area_um2,328604
dla_pair_150,core_area_um2,775199
dla_pair_150,die_area_um2,802691
dla_pair_150,excepted_endpoints,16
dla_pair_150,exceptions,4
dla_pair_150,hold_slack_ns,0.067512
dla_pair_150,max_delays_ns,3.56
dla_pair_150,period_ns,6.666
dla_pair_150,power_mw,38.3995
dla_pair_150,setup_slack_ns,0.393404
dla_pair_150,synth_cells,17025
dla_pair_150,timed_endpoints,33139
dla_pair_150,wire_length_um,868242
dla_top,bench_cycles,4435
dla_top,bench_peak_end_ns,29303
dla_top,bench_peak_start_ns,8888
dla_top,bench_samples_per_cycle,8
dla_top,bench_window_end_ns,16995
dla_top,bench_window_start_ns,8745
dla_top,cell_area_um2,338821
dla_top,core_area_um2,4.21042e+06
dla_top,die_area_um2,4.545e+06
dla_top,excepted_endpoints,312
dla_top,exceptions,19
dla_top,hold_slack_ns,0.075672
dla_top,max_delays_ns,42.5
dla_top,multicycles,1
dla_top,period_ns,7.5
dla_top,power_mw,157.903
dla_top,setup_slack_ns,1.17574
dla_top,synth_cells,11905
dla_top,timed_endpoints,38008
dla_top,wire_length_um,2.26963e+06
dla_top_150,bench_cycles,4437
dla_top_150,bench_peak_end_ns,26057
dla_top_150,bench_peak_start_ns,7913
dla_top_150,bench_samples_per_cycle,8
dla_top_150,bench_window_end_ns,15118
dla_top_150,bench_window_start_ns,7786
dla_top_150,cell_area_um2,338821
dla_top_150,core_area_um2,4.21042e+06
dla_top_150,die_area_um2,4.545e+06
dla_top_150,excepted_endpoints,312
dla_top_150,exceptions,19
dla_top_150,hold_slack_ns,0.075672
dla_top_150,max_delays_ns,39.998
dla_top_150,multicycles,1
dla_top_150,period_ns,6.666
dla_top_150,power_mw,177.6
dla_top_150,setup_slack_ns,0.578569
dla_top_150,synth_cells,11905
dla_top_150,timed_endpoints,38008
dla_top_150,wire_length_um,2.26963e+06
