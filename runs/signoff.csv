name,figure,value
eurydome_icm,bench_cycles,30565
eurydome_icm,bench_first_table_full_occupancy,1024
eurydome_icm,bench_occupancy,770
eurydome_icm,bench_ops_per_kcycle,2000
eurydome_icm,bench_random_ops_per_kcycle,1706
eurydome_icm,bench_stash_max,6
eurydome_icm,bench_steady_end_ns,28214
eurydome_icm,bench_steady_start_ns,5994
eurydome_icm,cell_area_um2,2196.13
eurydome_icm,core_area_um2,98646.3
eurydome_icm,die_area_um2,100010
eurydome_icm,excepted_endpoints,288
eurydome_icm,exceptions,9
eurydome_icm,hold_slack_ns,0.003327
eurydome_icm,max_delays_ns,15.111
eurydome_icm,period_ns,1.111
eurydome_icm,power_mw,259.049
eurydome_icm,setup_slack_ns,0.047134
eurydome_icm,synth_cells,9688
eurydome_icm,timed_endpoints,13482
eurydome_icm,wire_length_um,177486
icm_shard,bench_cycles,30565
icm_shard,bench_first_table_full_occupancy,1024
icm_shard,bench_occupancy,770
icm_shard,bench_ops_per_kcycle,2000
icm_shard,bench_random_ops_per_kcycle,1706
icm_shard,bench_stash_max,6
icm_shard,bench_steady_end_ns,28214
icm_shard,bench_steady_start_ns,5994
icm_shard,cell_area_um2,3543.68
icm_shard,core_area_um2,20095.2
icm_shard,die_area_um2,20714.8
icm_shard,excepted_endpoints,260
icm_shard,exceptions,9
icm_shard,hold_slack_ns,0.010494
icm_shard,max_delays_ns,15.111
icm_shard,period_ns,1.111
icm_shard,power_mw,63.0804
icm_shard,setup_slack_ns,0.022043
icm_shard,synth_cells,20132
icm_shard,timed_endpoints,20626
icm_shard,wire_length_um,169947
