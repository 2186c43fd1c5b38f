name,figure,value
secoc_cmac-base,bench_cycles_per_block,5
secoc_cmac-base,bench_latency_cycles,30
secoc_cmac-base,bench_long_pdu_cycles_per_block,9.85
secoc_cmac-base,bench_mixed_distinct_cycles_per_block,5.2
secoc_cmac-base,bench_multi_block_cycles_per_block,5.32
secoc_cmac-base,bench_uniform_worst_cycles_per_block,5
secoc_cmac-base,cell_area_um2,1.19697e+06
secoc_cmac-base,core_area_um2,3.45531e+06
secoc_cmac-base,die_area_um2,3.63852e+06
secoc_cmac-base,excepted_endpoints,1470
secoc_cmac-base,exceptions,9
secoc_cmac-base,hold_slack_ns,0.097448
secoc_cmac-base,max_delays_ns,64
secoc_cmac-base,period_ns,8
secoc_cmac-base,power_mw,39.9554
secoc_cmac-base,setup_slack_ns,0.211664
secoc_cmac-base,synth_cells,49593
secoc_cmac-base,timed_endpoints,50245
secoc_cmac-base,wire_length_um,6.78222e+06
secoc_cmac-base_keylock,bench_cycles_per_block,5
secoc_cmac-base_keylock,bench_latency_cycles,30
secoc_cmac-base_keylock,bench_long_pdu_cycles_per_block,9.85
secoc_cmac-base_keylock,bench_mixed_distinct_cycles_per_block,5.2
secoc_cmac-base_keylock,bench_multi_block_cycles_per_block,5.32
secoc_cmac-base_keylock,bench_uniform_worst_cycles_per_block,5
secoc_cmac-base_keylock,cell_area_um2,1.19697e+06
secoc_cmac-base_keylock,core_area_um2,3.45531e+06
secoc_cmac-base_keylock,die_area_um2,3.63852e+06
secoc_cmac-base_keylock,excepted_endpoints,1474
secoc_cmac-base_keylock,exceptions,9
secoc_cmac-base_keylock,hold_slack_ns,0.095933
secoc_cmac-base_keylock,keylock_cells_changed,0
secoc_cmac-base_keylock,max_delays_ns,64
secoc_cmac-base_keylock,period_ns,8
secoc_cmac-base_keylock,power_mw,39.9609
secoc_cmac-base_keylock,setup_slack_ns,0.211663
secoc_cmac-base_keylock,synth_cells,49380
secoc_cmac-base_keylock,timed_endpoints,50253
secoc_cmac-base_keylock,wire_length_um,6.79391e+06
secoc_cmac-eco,bench_cycles_per_block,5
secoc_cmac-eco,bench_latency_cycles,30
secoc_cmac-eco,bench_long_pdu_cycles_per_block,9.85
secoc_cmac-eco,bench_mixed_distinct_cycles_per_block,5.2
secoc_cmac-eco,bench_multi_block_cycles_per_block,5.32
secoc_cmac-eco,bench_uniform_worst_cycles_per_block,5
secoc_cmac-eco,cell_area_um2,1.19697e+06
secoc_cmac-eco,core_area_um2,3.45531e+06
secoc_cmac-eco,die_area_um2,3.63852e+06
secoc_cmac-eco,eco_cells_added_or_moved,0
secoc_cmac-eco,excepted_endpoints,1470
secoc_cmac-eco,exceptions,9
secoc_cmac-eco,hold_slack_ns,0.097448
secoc_cmac-eco,max_delays_ns,64
secoc_cmac-eco,period_ns,8
secoc_cmac-eco,power_mw,39.9723
secoc_cmac-eco,setup_slack_ns,0.211664
secoc_cmac-eco,synth_cells,49593
secoc_cmac-eco,timed_endpoints,50245
secoc_cmac-eco,wire_length_um,6.81141e+06
secoc_cmac-eco_keylock,bench_cycles_per_block,5
secoc_cmac-eco_keylock,bench_latency_cycles,30
secoc_cmac-eco_keylock,bench_long_pdu_cycles_per_block,9.85
secoc_cmac-eco_keylock,bench_mixed_distinct_cycles_per_block,5.2
secoc_cmac-eco_keylock,bench_multi_block_cycles_per_block,5.32
secoc_cmac-eco_keylock,bench_uniform_worst_cycles_per_block,5
secoc_cmac-eco_keylock,cell_area_um2,1.19697e+06
secoc_cmac-eco_keylock,core_area_um2,3.45531e+06
secoc_cmac-eco_keylock,die_area_um2,3.63852e+06
secoc_cmac-eco_keylock,excepted_endpoints,1474
secoc_cmac-eco_keylock,exceptions,9
secoc_cmac-eco_keylock,hold_slack_ns,0.095933
secoc_cmac-eco_keylock,keylock_cells_changed,0
secoc_cmac-eco_keylock,max_delays_ns,64
secoc_cmac-eco_keylock,period_ns,8
secoc_cmac-eco_keylock,power_mw,39.9779
secoc_cmac-eco_keylock,setup_slack_ns,0.211663
secoc_cmac-eco_keylock,synth_cells,49380
secoc_cmac-eco_keylock,timed_endpoints,50253
secoc_cmac-eco_keylock,wire_length_um,6.8231e+06
secoc_cmac_compact,bench_cycles_per_block,5
secoc_cmac_compact,bench_latency_cycles,30
secoc_cmac_compact,bench_long_pdu_cycles_per_block,9.85
secoc_cmac_compact,bench_mixed_distinct_cycles_per_block,5.2
secoc_cmac_compact,bench_multi_block_cycles_per_block,5.32
secoc_cmac_compact,bench_uniform_worst_cycles_per_block,5
secoc_cmac_compact,cell_area_um2,1.18587e+06
secoc_cmac_compact,core_area_um2,2.80782e+06
secoc_cmac_compact,die_area_um2,2.96822e+06
secoc_cmac_compact,excepted_endpoints,1470
secoc_cmac_compact,exceptions,9
secoc_cmac_compact,hold_slack_ns,0.063054
secoc_cmac_compact,max_delays_ns,64
secoc_cmac_compact,period_ns,8
secoc_cmac_compact,power_mw,38.211
secoc_cmac_compact,setup_slack_ns,-0.149617
secoc_cmac_compact,synth_cells,49593
secoc_cmac_compact,timed_endpoints,50257
secoc_cmac_compact,wire_length_um,6.08788e+06
