name,figure,value
dcc_slice,bench_answer_starve_config_cycles,26
dcc_slice,bench_answer_starve_error_cycles,16
dcc_slice,bench_answer_starve_slice_cycles,34
dcc_slice,bench_cycles,6185
dcc_slice,bench_held_misses,20
dcc_slice,bench_hit_latency_cycles,8
dcc_slice,bench_hit_lines_per_1000_cycles,1400
dcc_slice,bench_hit_read_lines_per_1000_cycles,1000
dcc_slice,bench_hit_read_misses_waiting_lines_per_1000_cycles,1000
dcc_slice,bench_hit_read_random_lines_per_1000_cycles,1000
dcc_slice,bench_hit_read_slow_cache_lines_per_1000_cycles,1000
dcc_slice,bench_hit_write_lines_per_1000_cycles,1000
dcc_slice,bench_merged_reads_accepted,80
dcc_slice,bench_partial_read_wait_after_okay_cycles,52
dcc_slice,bench_partial_read_wait_other_cycles,102
dcc_slice,bench_read_ten_percent_misses_lines_per_1000_cycles,988
dcc_slice,bench_stride_hit_lines_per_1000_cycles,955
dcc_slice,bench_window_end_ns,4822
dcc_slice,bench_window_start_ns,3154
dcc_slice,cell_area_um2,11845.4
dcc_slice,core_area_um2,25866.1
dcc_slice,die_area_um2,26646.2
dcc_slice,excepted_endpoints,0
dcc_slice,exceptions,2
dcc_slice,hold_slack_ns,0.013427
dcc_slice,period_ns,0.833
dcc_slice,power_mw,69.7332
dcc_slice,setup_slack_ns,0.017578
dcc_slice,synth_cells,56442
dcc_slice,timed_endpoints,69260
dcc_slice,wire_length_um,739593
dcc_writeback,bench_cycles,10300
dcc_writeback,cell_area_um2,13261.5
dcc_writeback,core_area_um2,22730.8
dcc_writeback,die_area_um2,23484.8
dcc_writeback,excepted_endpoints,0
dcc_writeback,exceptions,2
dcc_writeback,hold_slack_ns,0.012558
dcc_writeback,period_ns,0.833
dcc_writeback,power_mw,78.3411
dcc_writeback,setup_slack_ns,0.011999
dcc_writeback,synth_cells,60946
dcc_writeback,timed_endpoints,84696
dcc_writeback,wire_length_um,789990
kelson_dcc,bench_answer_starve_config_cycles,26
kelson_dcc,bench_answer_starve_error_cycles,16
kelson_dcc,bench_answer_starve_slice_cycles,34
kelson_dcc,bench_cycles,6185
kelson_dcc,bench_held_misses,20
kelson_dcc,bench_hit_latency_cycles,8
kelson_dcc,bench_hit_lines_per_1000_cycles,1400
kelson_dcc,bench_hit_read_lines_per_1000_cycles,1000
kelson_dcc,bench_hit_read_misses_waiting_lines_per_1000_cycles,1000
kelson_dcc,bench_hit_read_random_lines_per_1000_cycles,1000
kelson_dcc,bench_hit_read_slow_cache_lines_per_1000_cycles,1000
kelson_dcc,bench_hit_write_lines_per_1000_cycles,1000
kelson_dcc,bench_merged_reads_accepted,80
kelson_dcc,bench_partial_read_wait_after_okay_cycles,52
kelson_dcc,bench_partial_read_wait_other_cycles,102
kelson_dcc,bench_read_ten_percent_misses_lines_per_1000_cycles,988
kelson_dcc,bench_stride_hit_lines_per_1000_cycles,955
kelson_dcc,bench_window_end_ns,4822
kelson_dcc,bench_window_start_ns,3154
kelson_dcc,cell_area_um2,17319.1
kelson_dcc,core_area_um2,220214
kelson_dcc,die_area_um2,222351
kelson_dcc,excepted_endpoints,0
kelson_dcc,exceptions,2
kelson_dcc,hold_slack_ns,0.012569
kelson_dcc,period_ns,0.833
kelson_dcc,power_mw,404.522
kelson_dcc,setup_slack_ns,0.000111
kelson_dcc,synth_cells,59321
kelson_dcc,timed_endpoints,110812
kelson_dcc,wire_length_um,2.35612e+06
