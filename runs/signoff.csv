name,figure,value
vienne_ere,bench_beats_per_cycle,1
vienne_ere,bench_bist_cycles,1286
vienne_ere,bench_latency_cycles,5
vienne_ere,cell_area_um2,8266.32
vienne_ere,core_area_um2,21986.3
vienne_ere,die_area_um2,22635.7
vienne_ere,excepted_endpoints,0
vienne_ere,exceptions,8
vienne_ere,hold_slack_ns,0.008877
vienne_ere,period_ns,0.909
vienne_ere,power_mw,202.367
vienne_ere,setup_slack_ns,0.016455
vienne_ere,synth_cells,44874
vienne_ere,timed_endpoints,61922
vienne_ere,wire_length_um,571050
vienne_ere_eco,bench_beats_per_cycle,1
vienne_ere_eco,bench_bist_cycles,1286
vienne_ere_eco,bench_latency_cycles,5
vienne_ere_eco,cell_area_um2,8266.32
vienne_ere_eco,core_area_um2,21986.3
vienne_ere_eco,die_area_um2,22635.7
vienne_ere_eco,excepted_endpoints,0
vienne_ere_eco,exceptions,8
vienne_ere_eco,hold_slack_ns,0.008891
vienne_ere_eco,period_ns,0.909
vienne_ere_eco,power_mw,202.368
vienne_ere_eco,setup_slack_ns,0.016463
vienne_ere_eco,synth_cells,44874
vienne_ere_eco,timed_endpoints,61925
vienne_ere_eco,wire_length_um,571014
vienne_ere_error_seen,bench_beats_per_cycle,1
vienne_ere_error_seen,bench_bist_cycles,1286
vienne_ere_error_seen,bench_latency_cycles,5
vienne_ere_error_seen,cell_area_um2,8266.32
vienne_ere_error_seen,core_area_um2,21986.3
vienne_ere_error_seen,die_area_um2,22635.7
vienne_ere_error_seen,excepted_endpoints,0
vienne_ere_error_seen,exceptions,8
vienne_ere_error_seen,hold_slack_ns,0.011281
vienne_ere_error_seen,period_ns,0.909
vienne_ere_error_seen,power_mw,202.347
vienne_ere_error_seen,setup_slack_ns,0.016462
vienne_ere_error_seen,synth_cells,44904
vienne_ere_error_seen,timed_endpoints,61934
vienne_ere_error_seen,wire_length_um,572081
vienne_ere_release_1_4,bench_beats_per_cycle,1
vienne_ere_release_1_4,bench_bist_cycles,1286
vienne_ere_release_1_4,bench_latency_cycles,5
vienne_ere_release_1_4,cell_area_um2,8266.32
vienne_ere_release_1_4,core_area_um2,21986.3
vienne_ere_release_1_4,die_area_um2,22635.7
vienne_ere_release_1_4,excepted_endpoints,0
vienne_ere_release_1_4,exceptions,8
vienne_ere_release_1_4,hold_slack_ns,0.011541
vienne_ere_release_1_4,period_ns,0.909
vienne_ere_release_1_4,power_mw,202.353
vienne_ere_release_1_4,setup_slack_ns,0.016463
vienne_ere_release_1_4,synth_cells,44916
vienne_ere_release_1_4,timed_endpoints,61939
vienne_ere_release_1_4,wire_length_um,572758
