name,figure,value
merge_join,bench_max_pair_latency_cycles,9
merge_join,bench_pairs_per_cycle,3.9159
merge_join,bench_pairs_per_cycle_with_turnaround,3.9103
merge_join,bench_virus_cycles,9541
merge_join,cell_area_um2,12770
merge_join,core_area_um2,37979.3
merge_join,die_area_um2,39689
merge_join,excepted_endpoints,1494
merge_join,exceptions,15
merge_join,hold_slack_ns,0.007221
merge_join,max_delays_ns,31.176
merge_join,period_ns,1.176
merge_join,power_mw,36.1617
merge_join,setup_slack_ns,0.038469
merge_join,synth_cells,63335
merge_join,timed_endpoints,113590
merge_join,wire_length_um,745106
