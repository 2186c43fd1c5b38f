name,figure,value
secoc_cmac-base,bench_cycles_per_block,5
secoc_cmac-base,bench_latency_cycles,30
secoc_cmac-base,bench_long_pdu_cycles_per_block,12.6
secoc_cmac-base,bench_mixed_distinct_cycles_per_block,6.58
secoc_cmac-base,bench_multi_block_cycles_per_block,5.99
secoc_cmac-base,bench_uniform_768_cycles_per_block,4.99
secoc_cmac-base,cell_area_um2,1.01615e+06
secoc_cmac-base,core_area_um2,3.53567e+06
secoc_cmac-base,die_area_um2,3.71168e+06
secoc_cmac-base,excepted_endpoints,1372
secoc_cmac-base,exceptions,10
secoc_cmac-base,hold_slack_ns,0.134452
secoc_cmac-base,max_delays_ns,64
secoc_cmac-base,period_ns,8
secoc_cmac-base,power_mw,38.0524
secoc_cmac-base,setup_slack_ns,0.239665
secoc_cmac-base,synth_cells,41670
secoc_cmac-base,timed_endpoints,34864
secoc_cmac-base,wire_length_um,5.98501e+06
secoc_cmac-base_keylock,bench_cycles_per_block,5
secoc_cmac-base_keylock,bench_latency_cycles,30
secoc_cmac-base_keylock,bench_long_pdu_cycles_per_block,12.6
secoc_cmac-base_keylock,bench_mixed_distinct_cycles_per_block,6.58
secoc_cmac-base_keylock,bench_multi_block_cycles_per_block,5.99
secoc_cmac-base_keylock,bench_uniform_768_cycles_per_block,4.99
secoc_cmac-base_keylock,cell_area_um2,1.01615e+06
secoc_cmac-base_keylock,core_area_um2,3.53567e+06
secoc_cmac-base_keylock,die_area_um2,3.71168e+06
secoc_cmac-base_keylock,excepted_endpoints,1376
secoc_cmac-base_keylock,exceptions,10
secoc_cmac-base_keylock,hold_slack_ns,0.134452
secoc_cmac-base_keylock,keylock_cells_changed,0
secoc_cmac-base_keylock,max_delays_ns,64
secoc_cmac-base_keylock,period_ns,8
secoc_cmac-base_keylock,power_mw,38.057
secoc_cmac-base_keylock,setup_slack_ns,0.239666
secoc_cmac-base_keylock,synth_cells,41809
secoc_cmac-base_keylock,timed_endpoints,34872
secoc_cmac-base_keylock,wire_length_um,5.99771e+06
secoc_cmac-eco,bench_cycles_per_block,5
secoc_cmac-eco,bench_latency_cycles,30
secoc_cmac-eco,bench_long_pdu_cycles_per_block,12.6
secoc_cmac-eco,bench_mixed_distinct_cycles_per_block,6.58
secoc_cmac-eco,bench_multi_block_cycles_per_block,5.99
secoc_cmac-eco,bench_uniform_768_cycles_per_block,4.99
secoc_cmac-eco,cell_area_um2,1.01615e+06
secoc_cmac-eco,core_area_um2,3.53567e+06
secoc_cmac-eco,die_area_um2,3.71168e+06
secoc_cmac-eco,eco_cells_added_or_moved,0
secoc_cmac-eco,excepted_endpoints,1372
secoc_cmac-eco,exceptions,10
secoc_cmac-eco,hold_slack_ns,0.134452
secoc_cmac-eco,max_delays_ns,64
secoc_cmac-eco,period_ns,8
secoc_cmac-eco,power_mw,38.0692
secoc_cmac-eco,setup_slack_ns,0.239665
secoc_cmac-eco,synth_cells,41670
secoc_cmac-eco,timed_endpoints,34864
secoc_cmac-eco,wire_length_um,6.01256e+06
secoc_cmac-eco_keylock,bench_cycles_per_block,5
secoc_cmac-eco_keylock,bench_latency_cycles,30
secoc_cmac-eco_keylock,bench_long_pdu_cycles_per_block,12.6
secoc_cmac-eco_keylock,bench_mixed_distinct_cycles_per_block,6.58
secoc_cmac-eco_keylock,bench_multi_block_cycles_per_block,5.99
secoc_cmac-eco_keylock,bench_uniform_768_cycles_per_block,4.99
secoc_cmac-eco_keylock,cell_area_um2,1.01615e+06
secoc_cmac-eco_keylock,core_area_um2,3.53567e+06
secoc_cmac-eco_keylock,die_area_um2,3.71168e+06
secoc_cmac-eco_keylock,excepted_endpoints,1376
secoc_cmac-eco_keylock,exceptions,10
secoc_cmac-eco_keylock,hold_slack_ns,0.134452
secoc_cmac-eco_keylock,keylock_cells_changed,0
secoc_cmac-eco_keylock,max_delays_ns,64
secoc_cmac-eco_keylock,period_ns,8
secoc_cmac-eco_keylock,power_mw,38.0738
secoc_cmac-eco_keylock,setup_slack_ns,0.239666
secoc_cmac-eco_keylock,synth_cells,41809
secoc_cmac-eco_keylock,timed_endpoints,34872
secoc_cmac-eco_keylock,wire_length_um,6.02526e+06
secoc_cmac_compact,bench_cycles_per_block,5
secoc_cmac_compact,bench_latency_cycles,30
secoc_cmac_compact,bench_long_pdu_cycles_per_block,12.6
secoc_cmac_compact,bench_mixed_distinct_cycles_per_block,6.58
secoc_cmac_compact,bench_multi_block_cycles_per_block,5.99
secoc_cmac_compact,bench_uniform_768_cycles_per_block,4.99
secoc_cmac_compact,cell_area_um2,1.01869e+06
secoc_cmac_compact,core_area_um2,2.81158e+06
secoc_cmac_compact,die_area_um2,2.96871e+06
secoc_cmac_compact,excepted_endpoints,1372
secoc_cmac_compact,exceptions,10
secoc_cmac_compact,hold_slack_ns,0.132803
secoc_cmac_compact,max_delays_ns,64
secoc_cmac_compact,period_ns,8
secoc_cmac_compact,power_mw,35.9965
secoc_cmac_compact,setup_slack_ns,0.28634
secoc_cmac_compact,synth_cells,41670
secoc_cmac_compact,timed_endpoints,34880
secoc_cmac_compact,wire_length_um,5.39604e+06
