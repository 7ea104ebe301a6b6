name,figure,value
kvsched,bench_fwd_get_cycles,8
kvsched,bench_mops,533.33
kvsched,bench_random_mops,479.77
kvsched,cell_area_um2,9447.53
kvsched,core_area_um2,23328
kvsched,die_area_um2,24746.3
kvsched,excepted_endpoints,0
kvsched,exceptions,1
kvsched,hold_slack_ns,0.003388
kvsched,period_ns,1.25
kvsched,power_mw,121.389
kvsched,setup_slack_ns,0.016471
kvsched,synth_cells,51228
kvsched,timed_endpoints,65092
kvsched,wire_length_um,619366
