name,figure,value
lesath_nlec,bench_cycles,32940
lesath_nlec,bench_latency_cycles,4
lesath_nlec,bench_peak_gsym_s,4
lesath_nlec,bench_sustained_gsym_s,3.2
lesath_nlec,bench_table_lag_symbols,5
lesath_nlec,bench_weight_lag_symbols,4
lesath_nlec,bench_workload_end_ns,32919
lesath_nlec,bench_workload_start_ns,14919
lesath_nlec,cell_area_um2,4881.56
lesath_nlec,core_area_um2,10946.1
lesath_nlec,die_area_um2,11594.6
lesath_nlec,excepted_endpoints,212
lesath_nlec,exceptions,6
lesath_nlec,hold_slack_ns,0.007062
lesath_nlec,max_delays_ns,1
lesath_nlec,period_ns,1
lesath_nlec,power_mw,52.4951
lesath_nlec,power_outside_macros_mw,16.8616
lesath_nlec,setup_slack_ns,0.027708
lesath_nlec,synth_cells,29526
lesath_nlec,timed_endpoints,19544
lesath_nlec,wire_length_um,213736
lesath_nlec_b,bench_cycles,32940
lesath_nlec_b,bench_latency_cycles,4
lesath_nlec_b,bench_peak_gsym_s,4
lesath_nlec_b,bench_sustained_gsym_s,3.2
lesath_nlec_b,bench_table_lag_symbols,5
lesath_nlec_b,bench_weight_lag_symbols,4
lesath_nlec_b,bench_workload_end_ns,32919
lesath_nlec_b,bench_workload_start_ns,14919
lesath_nlec_b,cell_area_um2,4773.38
lesath_nlec_b,core_area_um2,10946.1
lesath_nlec_b,die_area_um2,11594.6
lesath_nlec_b,excepted_endpoints,212
lesath_nlec_b,exceptions,6
lesath_nlec_b,hold_slack_ns,0.00647
lesath_nlec_b,max_delays_ns,1
lesath_nlec_b,period_ns,1
lesath_nlec_b,power_mw,51.4965
lesath_nlec_b,power_outside_macros_mw,15.8629
lesath_nlec_b,setup_slack_ns,0.022509
lesath_nlec_b,synth_cells,29526
lesath_nlec_b,timed_endpoints,19544
lesath_nlec_b,wire_length_um,211873
lesath_nlec_base,bench_cycles,32940
lesath_nlec_base,bench_latency_cycles,4
lesath_nlec_base,bench_peak_gsym_s,4
lesath_nlec_base,bench_sustained_gsym_s,3.2
lesath_nlec_base,bench_table_lag_symbols,5
lesath_nlec_base,bench_weight_lag_symbols,4
lesath_nlec_base,bench_workload_end_ns,32919
lesath_nlec_base,bench_workload_start_ns,14919
lesath_nlec_base,cell_area_um2,4881.56
lesath_nlec_base,core_area_um2,10946.1
lesath_nlec_base,die_area_um2,11594.6
lesath_nlec_base,excepted_endpoints,212
lesath_nlec_base,exceptions,6
lesath_nlec_base,hold_slack_ns,0.007056
lesath_nlec_base,max_delays_ns,1
lesath_nlec_base,period_ns,1
lesath_nlec_base,power_mw,52.4098
lesath_nlec_base,power_outside_macros_mw,16.7763
lesath_nlec_base,setup_slack_ns,0.027609
lesath_nlec_base,synth_cells,29582
lesath_nlec_base,timed_endpoints,19528
lesath_nlec_base,wire_length_um,207153
lesath_nlec_d512,bench_cycles,32940
lesath_nlec_d512,bench_latency_cycles,4
lesath_nlec_d512,bench_peak_gsym_s,4
lesath_nlec_d512,bench_sustained_gsym_s,3.2
lesath_nlec_d512,bench_table_lag_symbols,5
lesath_nlec_d512,bench_weight_lag_symbols,4
lesath_nlec_d512,bench_workload_end_ns,32919
lesath_nlec_d512,bench_workload_start_ns,14919
lesath_nlec_d512,cell_area_um2,4792.08
lesath_nlec_d512,core_area_um2,11106.5
lesath_nlec_d512,die_area_um2,11759.6
lesath_nlec_d512,die_aspect_difference_um,0
lesath_nlec_d512,excepted_endpoints,212
lesath_nlec_d512,exceptions,6
lesath_nlec_d512,hold_slack_ns,0.007112
lesath_nlec_d512,max_delays_ns,1
lesath_nlec_d512,period_ns,1
lesath_nlec_d512,power_mw,54.0471
lesath_nlec_d512,power_outside_macros_mw,15.913
lesath_nlec_d512,setup_slack_ns,0.018946
lesath_nlec_d512,synth_cells,29528
lesath_nlec_d512,timed_endpoints,19564
lesath_nlec_d512,wire_length_um,215639
lesath_nlec_fast,bench_cycles,34530
lesath_nlec_fast,bench_latency_cycles,4
lesath_nlec_fast,bench_peak_gsym_s,4.444
lesath_nlec_fast,bench_sustained_gsym_s,3.556
lesath_nlec_fast,bench_table_lag_symbols,5
lesath_nlec_fast,bench_weight_lag_symbols,4
lesath_nlec_fast,bench_workload_end_ns,31058.1
lesath_nlec_fast,bench_workload_start_ns,14858.1
lesath_nlec_fast,cell_area_um2,4931.95
lesath_nlec_fast,core_area_um2,10946.1
lesath_nlec_fast,die_area_um2,11594.6
lesath_nlec_fast,excepted_endpoints,212
lesath_nlec_fast,exceptions,6
lesath_nlec_fast,hold_slack_ns,0.007483
lesath_nlec_fast,max_delays_ns,0.9
lesath_nlec_fast,period_ns,0.9
lesath_nlec_fast,power_mw,57.2221
lesath_nlec_fast,power_outside_macros_mw,19.3676
lesath_nlec_fast,setup_slack_ns,0.032519
lesath_nlec_fast,synth_cells,29526
lesath_nlec_fast,timed_endpoints,19544
lesath_nlec_fast,wire_length_um,217975
lesath_nlec_fast_base,bench_cycles,34530
lesath_nlec_fast_base,bench_latency_cycles,4
lesath_nlec_fast_base,bench_peak_gsym_s,4.444
lesath_nlec_fast_base,bench_sustained_gsym_s,3.556
lesath_nlec_fast_base,bench_table_lag_symbols,5
lesath_nlec_fast_base,bench_weight_lag_symbols,4
lesath_nlec_fast_base,bench_workload_end_ns,31058.1
lesath_nlec_fast_base,bench_workload_start_ns,14858.1
lesath_nlec_fast_base,cell_area_um2,4931.95
lesath_nlec_fast_base,core_area_um2,10946.1
lesath_nlec_fast_base,die_area_um2,11594.6
lesath_nlec_fast_base,excepted_endpoints,212
lesath_nlec_fast_base,exceptions,6
lesath_nlec_fast_base,hold_slack_ns,0.007511
lesath_nlec_fast_base,max_delays_ns,0.9
lesath_nlec_fast_base,period_ns,0.9
lesath_nlec_fast_base,power_mw,57.1326
lesath_nlec_fast_base,power_outside_macros_mw,19.2781
lesath_nlec_fast_base,setup_slack_ns,0.033008
lesath_nlec_fast_base,synth_cells,29582
lesath_nlec_fast_base,timed_endpoints,19528
lesath_nlec_fast_base,wire_length_um,211218
lesath_nlec_square,bench_cycles,32940
lesath_nlec_square,bench_latency_cycles,4
lesath_nlec_square,bench_peak_gsym_s,4
lesath_nlec_square,bench_sustained_gsym_s,3.2
lesath_nlec_square,bench_table_lag_symbols,5
lesath_nlec_square,bench_weight_lag_symbols,4
lesath_nlec_square,bench_workload_end_ns,32919
lesath_nlec_square,bench_workload_start_ns,14919
lesath_nlec_square,cell_area_um2,4817.13
lesath_nlec_square,core_area_um2,10974.7
lesath_nlec_square,die_area_um2,11431.9
lesath_nlec_square,die_side_difference_um,0
lesath_nlec_square,excepted_endpoints,212
lesath_nlec_square,exceptions,6
lesath_nlec_square,hold_slack_ns,0.0075
lesath_nlec_square,max_delays_ns,1
lesath_nlec_square,period_ns,1
lesath_nlec_square,power_mw,52.0053
lesath_nlec_square,power_outside_macros_mw,16.3706
lesath_nlec_square,setup_slack_ns,0.037693
lesath_nlec_square,synth_cells,29526
lesath_nlec_square,timed_endpoints,19544
lesath_nlec_square,wire_length_um,203509
