name,figure,value
neuquen_hje,bench_cycles,10282
neuquen_hje,bench_first_match_cycles,19
neuquen_hje,bench_lookups_per_cycle,4
neuquen_hje,bench_pairs_per_cycle,4
neuquen_hje,cell_area_um2,8979.33
neuquen_hje,core_area_um2,75495
neuquen_hje,die_area_um2,75495
neuquen_hje,excepted_endpoints,328
neuquen_hje,exceptions,22
neuquen_hje,hold_slack_ns,0.011466
neuquen_hje,max_delays_ns,40.909
neuquen_hje,period_ns,0.909
neuquen_hje,power_mw,188.151
neuquen_hje,setup_slack_ns,0.022517
neuquen_hje,synth_cells,44009
neuquen_hje,timed_endpoints,107262
neuquen_hje,wire_length_um,724070
neuquen_hje_eco,bench_cycles,10282
neuquen_hje_eco,bench_first_match_cycles,19
neuquen_hje_eco,bench_lookups_per_cycle,4
neuquen_hje_eco,bench_pairs_per_cycle,4
neuquen_hje_eco,cell_area_um2,8986.06
neuquen_hje_eco,core_area_um2,75495
neuquen_hje_eco,die_area_um2,75495
neuquen_hje_eco,excepted_endpoints,312
neuquen_hje_eco,exceptions,20
neuquen_hje_eco,hold_slack_ns,0.011733
neuquen_hje_eco,max_delays_ns,40.909
neuquen_hje_eco,period_ns,0.909
neuquen_hje_eco,power_mw,188.18
neuquen_hje_eco,setup_slack_ns,0.027357
neuquen_hje_eco,synth_cells,44318
neuquen_hje_eco,timed_endpoints,107266
neuquen_hje_eco,wire_length_um,728504
table_partition,bench_cycles,10282
table_partition,bench_first_match_cycles,19
table_partition,bench_lookups_per_cycle,4
table_partition,bench_pairs_per_cycle,4
table_partition,cell_area_um2,4057.67
table_partition,core_area_um2,13166.4
table_partition,die_area_um2,13667.9
table_partition,excepted_endpoints,0
table_partition,exceptions,6
table_partition,hold_slack_ns,0.008158
table_partition,period_ns,0.909
table_partition,power_mw,36.0139
table_partition,setup_slack_ns,0.0584
table_partition,synth_cells,19208
table_partition,timed_endpoints,35657
table_partition,wire_length_um,203874
table_partition_eco,bench_cycles,10282
table_partition_eco,bench_first_match_cycles,19
table_partition_eco,bench_lookups_per_cycle,4
table_partition_eco,bench_pairs_per_cycle,4
table_partition_eco,cell_area_um2,4057.67
table_partition_eco,core_area_um2,13166.4
table_partition_eco,die_area_um2,13667.9
table_partition_eco,excepted_endpoints,0
table_partition_eco,exceptions,6
table_partition_eco,hold_slack_ns,0.008158
table_partition_eco,period_ns,0.909
table_partition_eco,power_mw,36.0139
table_partition_eco,setup_slack_ns,0.0584
table_partition_eco,synth_cells,19208
table_partition_eco,timed_endpoints,35657
table_partition_eco,wire_length_um,203874
