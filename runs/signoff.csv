name,figure,value
merge_join,bench_max_pair_latency_cycles,9
merge_join,bench_pairs_per_cycle,3.9159
merge_join,bench_pairs_per_cycle_with_turnaround,3.9103
merge_join,bench_virus_cycles,9541
merge_join,cell_area_um2,12278.6
merge_join,core_area_um2,37149.8
merge_join,die_area_um2,38841.1
merge_join,excepted_endpoints,1492
merge_join,exceptions,15
merge_join,hold_slack_ns,0.005804
merge_join,max_delays_ns,31.176
merge_join,period_ns,1.176
merge_join,power_mw,35.7972
merge_join,setup_slack_ns,0.059265
merge_join,synth_cells,60278
merge_join,timed_endpoints,108688
merge_join,wire_length_um,738190
