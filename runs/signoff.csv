name,figure,value
table_partition,bench_cycles,10282
table_partition,bench_first_match_cycles,19
table_partition,bench_lookups_per_cycle,4
table_partition,bench_pairs_per_cycle,4
table_partition,cell_area_um2,3993.62
table_partition,core_area_um2,12009.3
table_partition,die_area_um2,12508
table_partition,excepted_endpoints,0
table_partition,exceptions,6
table_partition,hold_slack_ns,0.007004
table_partition,period_ns,0.909
table_partition,power_mw,35.9347
table_partition,setup_slack_ns,0.064128
table_partition,synth_cells,19160
table_partition,timed_endpoints,35594
table_partition,wire_length_um,201091
