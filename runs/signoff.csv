name,figure,value
kvsched,bench_cas_register_wait,4740
kvsched,bench_cas_successor_bound,12656
kvsched,bench_cas_successor_wait,5102
kvsched,bench_chain_gets_per_cycle,1
kvsched,bench_fed_chain_closed_cycles,32
kvsched,bench_fed_chain_incr_cycles,90
kvsched,bench_fed_chain_successor_wait,6
kvsched,bench_fwd_get_cycles,8
kvsched,bench_hot_key_closed_cycles,33
kvsched,bench_hot_key_successor_wait,80
kvsched,bench_mops,533.33
kvsched,bench_random_mops,481.14
kvsched,cell_area_um2,9429.34
kvsched,core_area_um2,23328
kvsched,die_area_um2,24746.3
kvsched,excepted_endpoints,0
kvsched,exceptions,1
kvsched,hold_slack_ns,0.004033
kvsched,period_ns,1.25
kvsched,power_mw,120.947
kvsched,setup_slack_ns,0.035652
kvsched,synth_cells,55591
kvsched,timed_endpoints,66118
kvsched,wire_length_um,690712
kvsched_eco,bench_cas_register_wait,4740
kvsched_eco,bench_cas_successor_bound,12656
kvsched_eco,bench_cas_successor_wait,5102
kvsched_eco,bench_chain_gets_per_cycle,1
kvsched_eco,bench_fed_chain_closed_cycles,32
kvsched_eco,bench_fed_chain_incr_cycles,90
kvsched_eco,bench_fed_chain_successor_wait,6
kvsched_eco,bench_fwd_get_cycles,8
kvsched_eco,bench_hot_key_closed_cycles,33
kvsched_eco,bench_hot_key_successor_wait,80
kvsched_eco,bench_mops,533.33
kvsched_eco,bench_random_mops,481.14
kvsched_eco,cell_area_um2,9472.36
kvsched_eco,core_area_um2,23328
kvsched_eco,die_area_um2,24746.3
kvsched_eco,excepted_endpoints,0
kvsched_eco,exceptions,1
kvsched_eco,hold_slack_ns,0.004629
kvsched_eco,period_ns,1.25
kvsched_eco,power_mw,121.484
kvsched_eco,setup_slack_ns,0.004236
kvsched_eco,synth_cells,55591
kvsched_eco,timed_endpoints,66118
kvsched_eco,wire_length_um,692952
