name,figure,value
yarkergate_mag,bench_deep_miss_cycles_per_check,3.402
yarkergate_mag,bench_deepest_tree_level_order_miss_cycles_per_check,3.098
yarkergate_mag,bench_deepest_tree_miss_cycles_per_check,3.139
yarkergate_mag,bench_hit_cycles_per_check,1
yarkergate_mag,bench_hit_latency_cycles,5
yarkergate_mag,bench_level_order_miss_cycles_per_check,2.847
yarkergate_mag,bench_miss_cycles_per_check,2.88
yarkergate_mag,bench_miss_latency_cycles,31
yarkergate_mag,cell_area_um2,8160.09
yarkergate_mag,core_area_um2,36088.4
yarkergate_mag,die_area_um2,37771.5
yarkergate_mag,excepted_endpoints,754
yarkergate_mag,exceptions,14
yarkergate_mag,hold_slack_ns,0.004207
yarkergate_mag,max_delays_ns,0.94
yarkergate_mag,period_ns,0.943
yarkergate_mag,power_mw,48.1445
yarkergate_mag,setup_slack_ns,0.001337
yarkergate_mag,synth_cells,49826
yarkergate_mag,timed_endpoints,47619
yarkergate_mag,wire_length_um,591087
