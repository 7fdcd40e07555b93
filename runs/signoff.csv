name,figure,value
merge_join,bench_max_pair_latency_cycles,9
merge_join,bench_pairs_per_cycle,3.9159
merge_join,bench_pairs_per_cycle_with_turnaround,3.9103
merge_join,bench_virus_cycles,9541
merge_join,cell_area_um2,12182.5
merge_join,core_area_um2,37127
merge_join,die_area_um2,38817.8
merge_join,excepted_endpoints,1492
merge_join,exceptions,15
merge_join,hold_slack_ns,0.007803
merge_join,max_delays_ns,31.176
merge_join,period_ns,1.176
merge_join,power_mw,35.5349
merge_join,setup_slack_ns,0.039675
merge_join,synth_cells,59738
merge_join,timed_endpoints,108688
merge_join,wire_length_um,729126
