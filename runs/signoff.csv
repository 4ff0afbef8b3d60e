name,figure,value
ldpc_part,bench_block_interval_cycles,320
ldpc_part,bench_block_iterations,6
ldpc_part,bench_decode_latency_cycles,671
ldpc_part,cell_area_um2,7790.52
ldpc_part,core_area_um2,18091.4
ldpc_part,die_area_um2,18383.9
ldpc_part,excepted_endpoints,6
ldpc_part,exceptions,3
ldpc_part,hold_slack_ns,0.003373
ldpc_part,max_delays_ns,0.943
ldpc_part,period_ns,0.943
ldpc_part,power_mw,52.5079
ldpc_part,setup_slack_ns,0.037751
ldpc_part,synth_cells,36321
ldpc_part,timed_endpoints,60138
ldpc_part,wire_length_um,384070
ldpc_part_1150,bench_block_interval_cycles,320
ldpc_part_1150,bench_block_iterations,6
ldpc_part_1150,bench_decode_latency_cycles,672
ldpc_part_1150,cell_area_um2,7743.35
ldpc_part_1150,core_area_um2,18091.4
ldpc_part_1150,die_area_um2,18383.9
ldpc_part_1150,excepted_endpoints,6
ldpc_part_1150,exceptions,3
ldpc_part_1150,hold_slack_ns,0.005881
ldpc_part_1150,max_delays_ns,0.869
ldpc_part_1150,period_ns,0.869
ldpc_part_1150,power_mw,56.2299
ldpc_part_1150,setup_slack_ns,0.048763
ldpc_part_1150,synth_cells,36136
ldpc_part_1150,timed_endpoints,60138
ldpc_part_1150,wire_length_um,388329
ldpc_top,bench_block_interval_cycles,320
ldpc_top,bench_block_iterations,6
ldpc_top,bench_decode_latency_cycles,671
ldpc_top,cell_area_um2,1861.34
ldpc_top,core_area_um2,97438.7
ldpc_top,die_area_um2,176865
ldpc_top,excepted_endpoints,162
ldpc_top,exceptions,9
ldpc_top,hold_slack_ns,0.009077
ldpc_top,max_delays_ns,0.943
ldpc_top,period_ns,0.943
ldpc_top,power_mw,425.875
ldpc_top,setup_slack_ns,0.063193
ldpc_top,synth_cells,4680
ldpc_top,timed_endpoints,12046
ldpc_top,wire_length_um,301491
ldpc_top_1150,bench_block_interval_cycles,320
ldpc_top_1150,bench_block_iterations,6
ldpc_top_1150,bench_decode_latency_cycles,672
ldpc_top_1150,cell_area_um2,1833.25
ldpc_top_1150,core_area_um2,97438.7
ldpc_top_1150,die_area_um2,176865
ldpc_top_1150,excepted_endpoints,226
ldpc_top_1150,exceptions,9
ldpc_top_1150,hold_slack_ns,0.008947
ldpc_top_1150,max_delays_ns,0.869
ldpc_top_1150,period_ns,0.869
ldpc_top_1150,power_mw,456.06
ldpc_top_1150,setup_slack_ns,0.07253
ldpc_top_1150,synth_cells,5090
ldpc_top_1150,timed_endpoints,12526
ldpc_top_1150,wire_length_um,298800
ldpc_top_1150_eco2,bench_block_interval_cycles,320
ldpc_top_1150_eco2,bench_block_iterations,6
ldpc_top_1150_eco2,bench_decode_latency_cycles,672
ldpc_top_1150_eco2,cell_area_um2,1833.33
ldpc_top_1150_eco2,core_area_um2,97438.7
ldpc_top_1150_eco2,die_area_um2,176865
ldpc_top_1150_eco2,excepted_endpoints,226
ldpc_top_1150_eco2,exceptions,9
ldpc_top_1150_eco2,hold_slack_ns,0.008947
ldpc_top_1150_eco2,max_delays_ns,0.869
ldpc_top_1150_eco2,period_ns,0.869
ldpc_top_1150_eco2,power_mw,456.057
ldpc_top_1150_eco2,setup_slack_ns,0.072558
ldpc_top_1150_eco2,synth_cells,4933
ldpc_top_1150_eco2,timed_endpoints,12526
ldpc_top_1150_eco2,wire_length_um,298802
ldpc_top_eco1,bench_block_interval_cycles,320
ldpc_top_eco1,bench_block_iterations,6
ldpc_top_eco1,bench_decode_latency_cycles,671
ldpc_top_eco1,cell_area_um2,1918.07
ldpc_top_eco1,core_area_um2,97438.7
ldpc_top_eco1,die_area_um2,176865
ldpc_top_eco1,excepted_endpoints,226
ldpc_top_eco1,exceptions,9
ldpc_top_eco1,hold_slack_ns,0.007192
ldpc_top_eco1,max_delays_ns,0.943
ldpc_top_eco1,period_ns,0.943
ldpc_top_eco1,power_mw,425.863
ldpc_top_eco1,setup_slack_ns,0.060714
ldpc_top_eco1,synth_cells,4967
ldpc_top_eco1,timed_endpoints,12526
ldpc_top_eco1,wire_length_um,305417
ldpc_top_eco2,bench_block_interval_cycles,320
ldpc_top_eco2,bench_block_iterations,6
ldpc_top_eco2,bench_decode_latency_cycles,671
ldpc_top_eco2,cell_area_um2,1918.04
ldpc_top_eco2,core_area_um2,97438.7
ldpc_top_eco2,die_area_um2,176865
ldpc_top_eco2,excepted_endpoints,226
ldpc_top_eco2,exceptions,9
ldpc_top_eco2,hold_slack_ns,0.007217
ldpc_top_eco2,max_delays_ns,0.943
ldpc_top_eco2,period_ns,0.943
ldpc_top_eco2,power_mw,425.861
ldpc_top_eco2,setup_slack_ns,0.060715
ldpc_top_eco2,synth_cells,4941
ldpc_top_eco2,timed_endpoints,12526
ldpc_top_eco2,wire_length_um,305422
