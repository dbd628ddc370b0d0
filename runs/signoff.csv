name,figure,value
eurydome_icm,bench_cycles,30565
eurydome_icm,bench_first_table_full_occupancy,1024
eurydome_icm,bench_occupancy,770
eurydome_icm,bench_ops_per_kcycle,2000
eurydome_icm,bench_random_ops_per_kcycle,1706
eurydome_icm,bench_stash_max,6
eurydome_icm,bench_steady_end_ns,28214
eurydome_icm,bench_steady_start_ns,5994
eurydome_icm,cell_area_um2,2252.93
eurydome_icm,core_area_um2,95596.3
eurydome_icm,die_area_um2,96939
eurydome_icm,excepted_endpoints,288
eurydome_icm,exceptions,9
eurydome_icm,hold_slack_ns,0.012195
eurydome_icm,max_delays_ns,15.111
eurydome_icm,period_ns,1.111
eurydome_icm,power_mw,259.334
eurydome_icm,setup_slack_ns,0.038181
eurydome_icm,synth_cells,9715
eurydome_icm,timed_endpoints,13482
eurydome_icm,wire_length_um,178646
eurydome_icm_1ghz,bench_cycles,30729
eurydome_icm_1ghz,bench_eco_first_full_live,335
eurydome_icm_1ghz,bench_eco_first_full_live_shard0,355
eurydome_icm_1ghz,bench_eco_first_full_live_shard1,339
eurydome_icm_1ghz,bench_eco_first_full_live_shard2,335
eurydome_icm_1ghz,bench_eco_first_full_live_shard3,357
eurydome_icm_1ghz,bench_first_table_full_occupancy,1024
eurydome_icm_1ghz,bench_occupancy,770
eurydome_icm_1ghz,bench_ops_per_kcycle,2000
eurydome_icm_1ghz,bench_random_ops_per_kcycle,1706
eurydome_icm_1ghz,bench_stash_max,6
eurydome_icm_1ghz,bench_steady_end_ns,25395
eurydome_icm_1ghz,bench_steady_start_ns,5395
eurydome_icm_1ghz,cell_area_um2,2183.85
eurydome_icm_1ghz,core_area_um2,95596.3
eurydome_icm_1ghz,die_area_um2,96939
eurydome_icm_1ghz,excepted_endpoints,304
eurydome_icm_1ghz,exceptions,9
eurydome_icm_1ghz,hold_slack_ns,0.013318
eurydome_icm_1ghz,max_delays_ns,15
eurydome_icm_1ghz,period_ns,1
eurydome_icm_1ghz,power_mw,287.64
eurydome_icm_1ghz,setup_slack_ns,0.05859
eurydome_icm_1ghz,synth_cells,9307
eurydome_icm_1ghz,timed_endpoints,13508
eurydome_icm_1ghz,wire_length_um,173092
eurydome_icm_eco,bench_cycles,30565
eurydome_icm_eco,bench_eco_first_full_live,315
eurydome_icm_eco,bench_eco_first_full_live_shard0,319
eurydome_icm_eco,bench_eco_first_full_live_shard1,342
eurydome_icm_eco,bench_eco_first_full_live_shard2,334
eurydome_icm_eco,bench_eco_first_full_live_shard3,315
eurydome_icm_eco,bench_first_table_full_occupancy,1024
eurydome_icm_eco,bench_occupancy,770
eurydome_icm_eco,bench_ops_per_kcycle,2000
eurydome_icm_eco,bench_random_ops_per_kcycle,1706
eurydome_icm_eco,bench_stash_max,6
eurydome_icm_eco,bench_steady_end_ns,28214
eurydome_icm_eco,bench_steady_start_ns,5994
eurydome_icm_eco,cell_area_um2,2252.93
eurydome_icm_eco,core_area_um2,95596.3
eurydome_icm_eco,die_area_um2,96939
eurydome_icm_eco,excepted_endpoints,288
eurydome_icm_eco,exceptions,9
eurydome_icm_eco,hold_slack_ns,0.012195
eurydome_icm_eco,max_delays_ns,15.111
eurydome_icm_eco,period_ns,1.111
eurydome_icm_eco,power_mw,259.626
eurydome_icm_eco,setup_slack_ns,0.038181
eurydome_icm_eco,synth_cells,9715
eurydome_icm_eco,timed_endpoints,13482
eurydome_icm_eco,wire_length_um,178646
eurydome_icm_metal,bench_cycles,30729
eurydome_icm_metal,bench_eco_first_full_live,335
eurydome_icm_metal,bench_eco_first_full_live_shard0,355
eurydome_icm_metal,bench_eco_first_full_live_shard1,339
eurydome_icm_metal,bench_eco_first_full_live_shard2,335
eurydome_icm_metal,bench_eco_first_full_live_shard3,357
eurydome_icm_metal,bench_first_table_full_occupancy,1024
eurydome_icm_metal,bench_occupancy,770
eurydome_icm_metal,bench_ops_per_kcycle,2000
eurydome_icm_metal,bench_random_ops_per_kcycle,1706
eurydome_icm_metal,bench_stash_max,6
eurydome_icm_metal,bench_steady_end_ns,25395
eurydome_icm_metal,bench_steady_start_ns,5395
eurydome_icm_metal,cell_area_um2,2269.87
eurydome_icm_metal,core_area_um2,95596.3
eurydome_icm_metal,die_area_um2,96939
eurydome_icm_metal,excepted_endpoints,9642
eurydome_icm_metal,exceptions,9
eurydome_icm_metal,hold_slack_ns,0.004099
eurydome_icm_metal,max_delays_ns,15
eurydome_icm_metal,period_ns,1
eurydome_icm_metal,power_mw,288.501
eurydome_icm_metal,setup_slack_ns,0.088972
eurydome_icm_metal,synth_cells,9307
eurydome_icm_metal,timed_endpoints,16678
eurydome_icm_metal,wire_length_um,176774
eurydome_icm_r22,bench_cycles,30729
eurydome_icm_r22,bench_eco_first_full_live,267
eurydome_icm_r22,bench_eco_first_full_live_shard0,330
eurydome_icm_r22,bench_eco_first_full_live_shard1,331
eurydome_icm_r22,bench_eco_first_full_live_shard2,366
eurydome_icm_r22,bench_eco_first_full_live_shard3,267
eurydome_icm_r22,bench_first_table_full_occupancy,1005
eurydome_icm_r22,bench_occupancy,770
eurydome_icm_r22,bench_ops_per_kcycle,2000
eurydome_icm_r22,bench_random_ops_per_kcycle,1706
eurydome_icm_r22,bench_stash_max,6
eurydome_icm_r22,bench_steady_end_ns,25395
eurydome_icm_r22,bench_steady_start_ns,5395
eurydome_icm_r22,cell_area_um2,2260.61
eurydome_icm_r22,core_area_um2,95596.3
eurydome_icm_r22,die_area_um2,96939
eurydome_icm_r22,excepted_endpoints,9624
eurydome_icm_r22,exceptions,9
eurydome_icm_r22,hold_slack_ns,0.010218
eurydome_icm_r22,max_delays_ns,15
eurydome_icm_r22,period_ns,1
eurydome_icm_r22,power_mw,288.602
eurydome_icm_r22,setup_slack_ns,0.081806
eurydome_icm_r22,synth_cells,9402
eurydome_icm_r22,timed_endpoints,16676
eurydome_icm_r22,wire_length_um,180875
eurydome_icm_r23,bench_cycles,30729
eurydome_icm_r23,bench_eco_first_full_live,267
eurydome_icm_r23,bench_eco_first_full_live_shard0,330
eurydome_icm_r23,bench_eco_first_full_live_shard1,331
eurydome_icm_r23,bench_eco_first_full_live_shard2,366
eurydome_icm_r23,bench_eco_first_full_live_shard3,267
eurydome_icm_r23,bench_first_table_full_occupancy,1005
eurydome_icm_r23,bench_occupancy,770
eurydome_icm_r23,bench_ops_per_kcycle,2000
eurydome_icm_r23,bench_random_ops_per_kcycle,1706
eurydome_icm_r23,bench_stash_max,6
eurydome_icm_r23,bench_steady_end_ns,25395
eurydome_icm_r23,bench_steady_start_ns,5395
eurydome_icm_r23,cell_area_um2,2253.56
eurydome_icm_r23,core_area_um2,95596.3
eurydome_icm_r23,die_area_um2,96939
eurydome_icm_r23,excepted_endpoints,9652
eurydome_icm_r23,exceptions,9
eurydome_icm_r23,hold_slack_ns,0.01327
eurydome_icm_r23,max_delays_ns,15
eurydome_icm_r23,period_ns,1
eurydome_icm_r23,power_mw,288.516
eurydome_icm_r23,setup_slack_ns,0.04362
eurydome_icm_r23,synth_cells,9428
eurydome_icm_r23,timed_endpoints,16702
eurydome_icm_r23,wire_length_um,178257
eurydome_icm_r24,bench_cycles,30729
eurydome_icm_r24,bench_eco_first_full_live,267
eurydome_icm_r24,bench_eco_first_full_live_shard0,330
eurydome_icm_r24,bench_eco_first_full_live_shard1,331
eurydome_icm_r24,bench_eco_first_full_live_shard2,366
eurydome_icm_r24,bench_eco_first_full_live_shard3,267
eurydome_icm_r24,bench_first_table_full_occupancy,1005
eurydome_icm_r24,bench_occupancy,770
eurydome_icm_r24,bench_ops_per_kcycle,2000
eurydome_icm_r24,bench_random_ops_per_kcycle,1706
eurydome_icm_r24,bench_stash_max,6
eurydome_icm_r24,bench_steady_end_ns,25395
eurydome_icm_r24,bench_steady_start_ns,5395
eurydome_icm_r24,cell_area_um2,2299.28
eurydome_icm_r24,core_area_um2,95596.3
eurydome_icm_r24,die_area_um2,96939
eurydome_icm_r24,excepted_endpoints,9706
eurydome_icm_r24,exceptions,9
eurydome_icm_r24,hold_slack_ns,0.002537
eurydome_icm_r24,max_delays_ns,15
eurydome_icm_r24,period_ns,1
eurydome_icm_r24,power_mw,288.458
eurydome_icm_r24,setup_slack_ns,0.086242
eurydome_icm_r24,synth_cells,9437
eurydome_icm_r24,timed_endpoints,16784
eurydome_icm_r24,wire_length_um,187525
eurydome_icm_ring,bench_cycles,30565
eurydome_icm_ring,bench_eco_first_full_live,315
eurydome_icm_ring,bench_eco_first_full_live_shard0,319
eurydome_icm_ring,bench_eco_first_full_live_shard1,342
eurydome_icm_ring,bench_eco_first_full_live_shard2,334
eurydome_icm_ring,bench_eco_first_full_live_shard3,315
eurydome_icm_ring,bench_first_table_full_occupancy,1024
eurydome_icm_ring,bench_occupancy,770
eurydome_icm_ring,bench_ops_per_kcycle,2000
eurydome_icm_ring,bench_random_ops_per_kcycle,1706
eurydome_icm_ring,bench_stash_max,6
eurydome_icm_ring,bench_steady_end_ns,28214
eurydome_icm_ring,bench_steady_start_ns,5994
eurydome_icm_ring,cell_area_um2,2258.24
eurydome_icm_ring,core_area_um2,95596.3
eurydome_icm_ring,die_area_um2,96939
eurydome_icm_ring,excepted_endpoints,304
eurydome_icm_ring,exceptions,9
eurydome_icm_ring,hold_slack_ns,0.012195
eurydome_icm_ring,max_delays_ns,15.111
eurydome_icm_ring,period_ns,1.111
eurydome_icm_ring,power_mw,259.643
eurydome_icm_ring,setup_slack_ns,0.038174
eurydome_icm_ring,synth_cells,9687
eurydome_icm_ring,timed_endpoints,13508
eurydome_icm_ring,wire_length_um,180855
eurydome_icm_spare,bench_cycles,30729
eurydome_icm_spare,bench_eco_first_full_live,335
eurydome_icm_spare,bench_eco_first_full_live_shard0,355
eurydome_icm_spare,bench_eco_first_full_live_shard1,339
eurydome_icm_spare,bench_eco_first_full_live_shard2,335
eurydome_icm_spare,bench_eco_first_full_live_shard3,357
eurydome_icm_spare,bench_first_table_full_occupancy,1024
eurydome_icm_spare,bench_occupancy,770
eurydome_icm_spare,bench_ops_per_kcycle,2000
eurydome_icm_spare,bench_random_ops_per_kcycle,1706
eurydome_icm_spare,bench_stash_max,6
eurydome_icm_spare,bench_steady_end_ns,25395
eurydome_icm_spare,bench_steady_start_ns,5395
eurydome_icm_spare,cell_area_um2,2269.87
eurydome_icm_spare,core_area_um2,95596.3
eurydome_icm_spare,die_area_um2,96939
eurydome_icm_spare,excepted_endpoints,9642
eurydome_icm_spare,exceptions,9
eurydome_icm_spare,hold_slack_ns,0.004099
eurydome_icm_spare,max_delays_ns,15
eurydome_icm_spare,period_ns,1
eurydome_icm_spare,power_mw,288.477
eurydome_icm_spare,setup_slack_ns,0.088972
eurydome_icm_spare,synth_cells,9307
eurydome_icm_spare,timed_endpoints,16678
eurydome_icm_spare,wire_length_um,176774
icm_shard,bench_cycles,30565
icm_shard,bench_first_table_full_occupancy,1024
icm_shard,bench_occupancy,770
icm_shard,bench_ops_per_kcycle,2000
icm_shard,bench_random_ops_per_kcycle,1706
icm_shard,bench_stash_max,6
icm_shard,bench_steady_end_ns,28214
icm_shard,bench_steady_start_ns,5994
icm_shard,cell_area_um2,3515.41
icm_shard,core_area_um2,19408
icm_shard,die_area_um2,20017
icm_shard,excepted_endpoints,260
icm_shard,exceptions,9
icm_shard,hold_slack_ns,0.010216
icm_shard,max_delays_ns,15.111
icm_shard,period_ns,1.111
icm_shard,power_mw,63.1252
icm_shard,setup_slack_ns,0.02096
icm_shard,synth_cells,20126
icm_shard,timed_endpoints,20626
icm_shard,wire_length_um,176255
icm_shard_1ghz,bench_cycles,30729
icm_shard_1ghz,bench_eco_first_full_live,335
icm_shard_1ghz,bench_eco_first_full_live_shard0,355
icm_shard_1ghz,bench_eco_first_full_live_shard1,339
icm_shard_1ghz,bench_eco_first_full_live_shard2,335
icm_shard_1ghz,bench_eco_first_full_live_shard3,357
icm_shard_1ghz,bench_first_table_full_occupancy,1024
icm_shard_1ghz,bench_occupancy,770
icm_shard_1ghz,bench_ops_per_kcycle,2000
icm_shard_1ghz,bench_random_ops_per_kcycle,1706
icm_shard_1ghz,bench_stash_max,6
icm_shard_1ghz,bench_steady_end_ns,25395
icm_shard_1ghz,bench_steady_start_ns,5395
icm_shard_1ghz,cell_area_um2,3438.43
icm_shard_1ghz,core_area_um2,19408
icm_shard_1ghz,die_area_um2,20017
icm_shard_1ghz,excepted_endpoints,276
icm_shard_1ghz,exceptions,9
icm_shard_1ghz,hold_slack_ns,0.011522
icm_shard_1ghz,max_delays_ns,15
icm_shard_1ghz,period_ns,1
icm_shard_1ghz,power_mw,70.0973
icm_shard_1ghz,setup_slack_ns,0.052439
icm_shard_1ghz,synth_cells,19569
icm_shard_1ghz,timed_endpoints,20650
icm_shard_1ghz,wire_length_um,186505
icm_shard_eco,bench_cycles,30565
icm_shard_eco,bench_eco_first_full_live,315
icm_shard_eco,bench_eco_first_full_live_shard0,319
icm_shard_eco,bench_eco_first_full_live_shard1,342
icm_shard_eco,bench_eco_first_full_live_shard2,334
icm_shard_eco,bench_eco_first_full_live_shard3,315
icm_shard_eco,bench_first_table_full_occupancy,1024
icm_shard_eco,bench_occupancy,770
icm_shard_eco,bench_ops_per_kcycle,2000
icm_shard_eco,bench_random_ops_per_kcycle,1706
icm_shard_eco,bench_stash_max,6
icm_shard_eco,bench_steady_end_ns,28214
icm_shard_eco,bench_steady_start_ns,5994
icm_shard_eco,cell_area_um2,3515.37
icm_shard_eco,core_area_um2,19408
icm_shard_eco,die_area_um2,20017
icm_shard_eco,eco_changed_pct,0.0497162
icm_shard_eco,excepted_endpoints,260
icm_shard_eco,exceptions,9
icm_shard_eco,hold_slack_ns,0.00978
icm_shard_eco,max_delays_ns,15.111
icm_shard_eco,period_ns,1.111
icm_shard_eco,power_mw,63.1745
icm_shard_eco,setup_slack_ns,0.02117
icm_shard_eco,synth_cells,20091
icm_shard_eco,timed_endpoints,20624
icm_shard_eco,wire_length_um,176466
icm_shard_metal,bench_cycles,30729
icm_shard_metal,bench_eco_first_full_live,335
icm_shard_metal,bench_eco_first_full_live_shard0,355
icm_shard_metal,bench_eco_first_full_live_shard1,339
icm_shard_metal,bench_eco_first_full_live_shard2,335
icm_shard_metal,bench_eco_first_full_live_shard3,357
icm_shard_metal,bench_first_table_full_occupancy,1024
icm_shard_metal,bench_occupancy,770
icm_shard_metal,bench_ops_per_kcycle,2000
icm_shard_metal,bench_random_ops_per_kcycle,1706
icm_shard_metal,bench_stash_max,6
icm_shard_metal,bench_steady_end_ns,25395
icm_shard_metal,bench_steady_start_ns,5395
icm_shard_metal,cell_area_um2,3490.69
icm_shard_metal,core_area_um2,19408
icm_shard_metal,die_area_um2,20017
icm_shard_metal,excepted_endpoints,14321
icm_shard_metal,exceptions,9
icm_shard_metal,hold_slack_ns,0.010195
icm_shard_metal,max_delays_ns,15
icm_shard_metal,period_ns,1
icm_shard_metal,power_mw,70.2902
icm_shard_metal,setup_slack_ns,0.067421
icm_shard_metal,synth_cells,20179
icm_shard_metal,timed_endpoints,25351
icm_shard_metal,wire_length_um,189104
icm_shard_r22,bench_cycles,30729
icm_shard_r22,bench_eco_first_full_live,267
icm_shard_r22,bench_eco_first_full_live_shard0,330
icm_shard_r22,bench_eco_first_full_live_shard1,331
icm_shard_r22,bench_eco_first_full_live_shard2,366
icm_shard_r22,bench_eco_first_full_live_shard3,267
icm_shard_r22,bench_first_table_full_occupancy,1005
icm_shard_r22,bench_occupancy,770
icm_shard_r22,bench_ops_per_kcycle,2000
icm_shard_r22,bench_random_ops_per_kcycle,1706
icm_shard_r22,bench_stash_max,6
icm_shard_r22,bench_steady_end_ns,25395
icm_shard_r22,bench_steady_start_ns,5395
icm_shard_r22,cell_area_um2,3549.15
icm_shard_r22,core_area_um2,19408
icm_shard_r22,die_area_um2,20017
icm_shard_r22,excepted_endpoints,14336
icm_shard_r22,exceptions,9
icm_shard_r22,hold_slack_ns,0.01007
icm_shard_r22,max_delays_ns,15
icm_shard_r22,period_ns,1
icm_shard_r22,power_mw,70.311
icm_shard_r22,setup_slack_ns,0.074197
icm_shard_r22,synth_cells,20438
icm_shard_r22,timed_endpoints,25398
icm_shard_r22,wire_length_um,185623
icm_shard_r23,bench_cycles,30729
icm_shard_r23,bench_eco_first_full_live,267
icm_shard_r23,bench_eco_first_full_live_shard0,330
icm_shard_r23,bench_eco_first_full_live_shard1,331
icm_shard_r23,bench_eco_first_full_live_shard2,366
icm_shard_r23,bench_eco_first_full_live_shard3,267
icm_shard_r23,bench_first_table_full_occupancy,1005
icm_shard_r23,bench_occupancy,770
icm_shard_r23,bench_ops_per_kcycle,2000
icm_shard_r23,bench_random_ops_per_kcycle,1706
icm_shard_r23,bench_stash_max,6
icm_shard_r23,bench_steady_end_ns,25395
icm_shard_r23,bench_steady_start_ns,5395
icm_shard_r23,cell_area_um2,3474.44
icm_shard_r23,core_area_um2,19408
icm_shard_r23,die_area_um2,20017
icm_shard_r23,excepted_endpoints,14367
icm_shard_r23,exceptions,9
icm_shard_r23,hold_slack_ns,0.009325
icm_shard_r23,max_delays_ns,15
icm_shard_r23,period_ns,1
icm_shard_r23,power_mw,70.2976
icm_shard_r23,setup_slack_ns,0.067977
icm_shard_r23,synth_cells,19521
icm_shard_r23,timed_endpoints,25427
icm_shard_r23,wire_length_um,180579
icm_shard_r24,bench_cycles,30729
icm_shard_r24,bench_eco_first_full_live,267
icm_shard_r24,bench_eco_first_full_live_shard0,330
icm_shard_r24,bench_eco_first_full_live_shard1,331
icm_shard_r24,bench_eco_first_full_live_shard2,366
icm_shard_r24,bench_eco_first_full_live_shard3,267
icm_shard_r24,bench_first_table_full_occupancy,1005
icm_shard_r24,bench_occupancy,770
icm_shard_r24,bench_ops_per_kcycle,2000
icm_shard_r24,bench_random_ops_per_kcycle,1706
icm_shard_r24,bench_stash_max,6
icm_shard_r24,bench_steady_end_ns,25395
icm_shard_r24,bench_steady_start_ns,5395
icm_shard_r24,cell_area_um2,3465.96
icm_shard_r24,core_area_um2,19408
icm_shard_r24,die_area_um2,20017
icm_shard_r24,excepted_endpoints,14373
icm_shard_r24,exceptions,9
icm_shard_r24,hold_slack_ns,0.009836
icm_shard_r24,max_delays_ns,15
icm_shard_r24,period_ns,1
icm_shard_r24,power_mw,70.2393
icm_shard_r24,setup_slack_ns,0.0499
icm_shard_r24,synth_cells,19447
icm_shard_r24,timed_endpoints,25447
icm_shard_r24,wire_length_um,178745
icm_shard_ring,bench_cycles,30565
icm_shard_ring,bench_eco_first_full_live,315
icm_shard_ring,bench_eco_first_full_live_shard0,319
icm_shard_ring,bench_eco_first_full_live_shard1,342
icm_shard_ring,bench_eco_first_full_live_shard2,334
icm_shard_ring,bench_eco_first_full_live_shard3,315
icm_shard_ring,bench_first_table_full_occupancy,1024
icm_shard_ring,bench_occupancy,770
icm_shard_ring,bench_ops_per_kcycle,2000
icm_shard_ring,bench_random_ops_per_kcycle,1706
icm_shard_ring,bench_stash_max,6
icm_shard_ring,bench_steady_end_ns,28214
icm_shard_ring,bench_steady_start_ns,5994
icm_shard_ring,cell_area_um2,3521.17
icm_shard_ring,core_area_um2,19408
icm_shard_ring,die_area_um2,20017
icm_shard_ring,eco_changed_pct,1.03378
icm_shard_ring,excepted_endpoints,276
icm_shard_ring,exceptions,9
icm_shard_ring,hold_slack_ns,0.010258
icm_shard_ring,max_delays_ns,15.111
icm_shard_ring,period_ns,1.111
icm_shard_ring,power_mw,63.1778
icm_shard_ring,setup_slack_ns,0.020041
icm_shard_ring,synth_cells,20182
icm_shard_ring,timed_endpoints,20650
icm_shard_ring,wire_length_um,177087
icm_shard_spare,bench_cycles,30729
icm_shard_spare,bench_eco_first_full_live,335
icm_shard_spare,bench_eco_first_full_live_shard0,355
icm_shard_spare,bench_eco_first_full_live_shard1,339
icm_shard_spare,bench_eco_first_full_live_shard2,335
icm_shard_spare,bench_eco_first_full_live_shard3,357
icm_shard_spare,bench_first_table_full_occupancy,1024
icm_shard_spare,bench_occupancy,770
icm_shard_spare,bench_ops_per_kcycle,2000
icm_shard_spare,bench_random_ops_per_kcycle,1706
icm_shard_spare,bench_stash_max,6
icm_shard_spare,bench_steady_end_ns,25395
icm_shard_spare,bench_steady_start_ns,5395
icm_shard_spare,cell_area_um2,3490.69
icm_shard_spare,core_area_um2,19408
icm_shard_spare,die_area_um2,20017
icm_shard_spare,excepted_endpoints,14169
icm_shard_spare,exceptions,9
icm_shard_spare,hold_slack_ns,0.010193
icm_shard_spare,max_delays_ns,15
icm_shard_spare,period_ns,1
icm_shard_spare,power_mw,70.2841
icm_shard_spare,setup_slack_ns,0.096674
icm_shard_spare,synth_cells,19569
icm_shard_spare,timed_endpoints,25351
icm_shard_spare,wire_length_um,184627
