name,figure,value
vue_tile,bench_latency_cycles,9
vue_tile,bench_random_updates_per_cycle,2.683
vue_tile,bench_tile_updates_per_cycle,4
vue_tile,bench_workload_end_ns,4965.66
vue_tile,bench_workload_start_ns,261.66
vue_tile,cell_area_um2,4445.34
vue_tile,core_area_um2,7250.34
vue_tile,die_area_um2,7446.88
vue_tile,excepted_endpoints,0
vue_tile,exceptions,4
vue_tile,hold_slack_ns,0.00547
vue_tile,period_ns,1.176
vue_tile,power_mw,14.4441
vue_tile,setup_slack_ns,0.110481
vue_tile,synth_cells,27238
vue_tile,timed_endpoints,23850
vue_tile,wire_length_um,138506
vue_top,bench_crowded_random_updates_per_cycle,2.703
vue_top,bench_crowded_updates_per_cycle,4
vue_top,bench_engine_random_updates_per_cycle,8
vue_top,bench_engine_sweep_updates_per_cycle,8
vue_top,bench_engine_updates_per_cycle,8
vue_top,bench_workload_end_ns,4930.4
vue_top,bench_workload_start_ns,1774
vue_top,cell_area_um2,5186.56
vue_top,core_area_um2,129106
vue_top,die_area_um2,130680
vue_top,excepted_endpoints,538
vue_top,exceptions,19
vue_top,hold_slack_ns,0.000703
vue_top,max_delays_ns,3.601
vue_top,multicycles,3
vue_top,period_ns,1.176
vue_top,power_mw,351.777
vue_top,setup_slack_ns,0.043065
vue_top,synth_cells,30828
vue_top,timed_endpoints,44318
vue_top,wire_length_um,711614
