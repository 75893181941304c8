name,figure,value
dcc_slice,bench_cycles,6192
dcc_slice,bench_hit_latency_cycles,8
dcc_slice,bench_hit_lines_per_1000_cycles,1358
dcc_slice,bench_stride_hit_lines_per_1000_cycles,955
dcc_slice,bench_window_end_ns,4821
dcc_slice,bench_window_start_ns,3153
dcc_slice,cell_area_um2,11581.2
dcc_slice,core_area_um2,25866.1
dcc_slice,die_area_um2,26646.2
dcc_slice,excepted_endpoints,0
dcc_slice,exceptions,2
dcc_slice,hold_slack_ns,0.014044
dcc_slice,period_ns,0.833
dcc_slice,power_mw,68.9584
dcc_slice,setup_slack_ns,0.017098
dcc_slice,synth_cells,53964
dcc_slice,timed_endpoints,68854
dcc_slice,wire_length_um,708375
dcc_writeback,bench_cycles,10285
dcc_writeback,cell_area_um2,11628.7
dcc_writeback,core_area_um2,22730.8
dcc_writeback,die_area_um2,23484.8
dcc_writeback,excepted_endpoints,0
dcc_writeback,exceptions,2
dcc_writeback,hold_slack_ns,0.014347
dcc_writeback,period_ns,0.833
dcc_writeback,power_mw,76.3156
dcc_writeback,setup_slack_ns,0.018418
dcc_writeback,synth_cells,56749
dcc_writeback,timed_endpoints,72316
dcc_writeback,wire_length_um,683592
kelson_dcc,bench_cycles,6192
kelson_dcc,bench_hit_latency_cycles,8
kelson_dcc,bench_hit_lines_per_1000_cycles,1358
kelson_dcc,bench_stride_hit_lines_per_1000_cycles,955
kelson_dcc,bench_window_end_ns,4821
kelson_dcc,bench_window_start_ns,3153
kelson_dcc,cell_area_um2,10886.4
kelson_dcc,core_area_um2,220214
kelson_dcc,die_area_um2,222351
kelson_dcc,excepted_endpoints,0
kelson_dcc,exceptions,2
kelson_dcc,hold_slack_ns,0.017177
kelson_dcc,period_ns,0.833
kelson_dcc,power_mw,386.327
kelson_dcc,setup_slack_ns,0.012729
kelson_dcc,synth_cells,42932
kelson_dcc,timed_endpoints,76728
kelson_dcc,wire_length_um,1.80871e+06
