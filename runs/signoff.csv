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
