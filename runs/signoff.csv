name,figure,value
mlw,bench_all_queues_payload_bits_per_cycle_64b,83.72
mlw,bench_commit_latency_core_cycles,8.98
mlw,bench_payload_bits_per_cycle_4k,122.71
mlw,bench_payload_bits_per_cycle_64b,83.12
mlw,bench_short_batch_payload_bits_per_cycle_4k,117.86
mlw,bench_short_batch_payload_bits_per_cycle_64b,16.13
mlw,cell_area_um2,7705.95
mlw,core_area_um2,38829.1
mlw,die_area_um2,39709.3
mlw,excepted_endpoints,4614
mlw,exceptions,16
mlw,hold_slack_ns,0.007415
mlw,max_delays_ns,5.8
mlw,multicycles,-1
mlw,period_ns,0.941
mlw,power_mw,129.9
mlw,setup_slack_ns,0.010953
mlw,synth_cells,42357
mlw,timed_endpoints,46131
mlw,wire_length_um,517054
mlw_eco,bench_all_queues_payload_bits_per_cycle_64b,83.72
mlw_eco,bench_commit_latency_core_cycles,8.98
mlw_eco,bench_payload_bits_per_cycle_4k,122.71
mlw_eco,bench_payload_bits_per_cycle_64b,83.12
mlw_eco,bench_short_batch_payload_bits_per_cycle_4k,117.86
mlw_eco,bench_short_batch_payload_bits_per_cycle_64b,16.13
mlw_eco,cell_area_um2,7757.27
mlw_eco,core_area_um2,38829.1
mlw_eco,die_area_um2,39709.3
mlw_eco,excepted_endpoints,4682
mlw_eco,exceptions,16
mlw_eco,hold_slack_ns,0.007485
mlw_eco,max_delays_ns,5.8
mlw_eco,multicycles,-1
mlw_eco,period_ns,0.941
mlw_eco,power_mw,130.032
mlw_eco,setup_slack_ns,0.01095
mlw_eco,synth_cells,42720
mlw_eco,timed_endpoints,46267
mlw_eco,wire_length_um,537673
mlw_v2,bench_all_queues_payload_bits_per_cycle_64b,83.72
mlw_v2,bench_commit_latency_core_cycles,8.98
mlw_v2,bench_payload_bits_per_cycle_4k,122.71
mlw_v2,bench_payload_bits_per_cycle_64b,83.12
mlw_v2,bench_short_batch_payload_bits_per_cycle_4k,117.86
mlw_v2,bench_short_batch_payload_bits_per_cycle_64b,16.13
mlw_v2,cell_area_um2,8024.7
mlw_v2,core_area_um2,38829.1
mlw_v2,die_area_um2,39709.3
mlw_v2,excepted_endpoints,4736
mlw_v2,exceptions,16
mlw_v2,hold_slack_ns,0.008481
mlw_v2,max_delays_ns,5.8
mlw_v2,multicycles,-1
mlw_v2,period_ns,0.941
mlw_v2,power_mw,111.048
mlw_v2,setup_slack_ns,0.014473
mlw_v2,synth_cells,43441
mlw_v2,timed_endpoints,46585
mlw_v2,wire_length_um,540497
mlw_v21,bench_all_queues_payload_bits_per_cycle_64b,83.72
mlw_v21,bench_commit_latency_core_cycles,8
mlw_v21,bench_payload_bits_per_cycle_4k,122.71
mlw_v21,bench_payload_bits_per_cycle_64b,83.11
mlw_v21,bench_short_batch_payload_bits_per_cycle_4k,117.86
mlw_v21,bench_short_batch_payload_bits_per_cycle_64b,16.13
mlw_v21,cell_area_um2,8024.7
mlw_v21,core_area_um2,38829.1
mlw_v21,die_area_um2,39709.3
mlw_v21,excepted_endpoints,4752
mlw_v21,exceptions,16
mlw_v21,hold_slack_ns,0.008518
mlw_v21,max_delays_ns,5.8
mlw_v21,multicycles,-1
mlw_v21,period_ns,0.941
mlw_v21,power_mw,111.049
mlw_v21,setup_slack_ns,0.014473
mlw_v21,synth_cells,43483
mlw_v21,timed_endpoints,46619
mlw_v21,wire_length_um,544293
mlw_v3,bench_all_queues_payload_bits_per_cycle_64b,83.76
mlw_v3,bench_commit_latency_core_cycles,8.49
mlw_v3,bench_payload_bits_per_cycle_4k,122.72
mlw_v3,bench_payload_bits_per_cycle_64b,83.11
mlw_v3,bench_short_batch_payload_bits_per_cycle_4k,117.88
mlw_v3,bench_short_batch_payload_bits_per_cycle_64b,16.13
mlw_v3,cell_area_um2,7979.59
mlw_v3,core_area_um2,38829.1
mlw_v3,die_area_um2,39709.3
mlw_v3,excepted_endpoints,4768
mlw_v3,exceptions,16
mlw_v3,hold_slack_ns,0.008881
mlw_v3,max_delays_ns,5.8
mlw_v3,multicycles,-1
mlw_v3,period_ns,0.833
mlw_v3,power_mw,124.771
mlw_v3,setup_slack_ns,0.008858
mlw_v3,synth_cells,43461
mlw_v3,timed_endpoints,46649
mlw_v3,wire_length_um,489976
mlw_v4,bench_all_queues_payload_bits_per_cycle_64b,85.33
mlw_v4,bench_commit_latency_core_cycles,8.9
mlw_v4,bench_payload_bits_per_cycle_4k,127.01
mlw_v4,bench_payload_bits_per_cycle_64b,85.33
mlw_v4,bench_round_trip_cycles,2281
mlw_v4,bench_short_batch_payload_bits_per_cycle_4k,127.01
mlw_v4,bench_short_batch_payload_bits_per_cycle_64b,16.13
mlw_v4,cell_area_um2,8583.28
mlw_v4,core_area_um2,45522.1
mlw_v4,die_area_um2,46474.6
mlw_v4,excepted_endpoints,4848
mlw_v4,exceptions,16
mlw_v4,hold_slack_ns,0.009521
mlw_v4,max_delays_ns,5.8
mlw_v4,multicycles,-1
mlw_v4,period_ns,0.833
mlw_v4,power_mw,138.719
mlw_v4,setup_slack_ns,0.007792
mlw_v4,synth_cells,46538
mlw_v4,timed_endpoints,50337
mlw_v4,wire_length_um,574454
mlw_v41,bench_all_queues_payload_bits_per_cycle_64b,85.33
mlw_v41,bench_commit_latency_core_cycles,8.9
mlw_v41,bench_payload_bits_per_cycle_4k,127.01
mlw_v41,bench_payload_bits_per_cycle_64b,85.33
mlw_v41,bench_round_trip_cycles,2281
mlw_v41,bench_short_batch_payload_bits_per_cycle_4k,127.01
mlw_v41,bench_short_batch_payload_bits_per_cycle_64b,16.13
mlw_v41,cell_area_um2,8553.9
mlw_v41,core_area_um2,45522.1
mlw_v41,die_area_um2,46474.6
mlw_v41,excepted_endpoints,8598
mlw_v41,exceptions,16
mlw_v41,hold_slack_ns,0.00835
mlw_v41,max_delays_ns,5.8
mlw_v41,multicycles,-1
mlw_v41,period_ns,0.833
mlw_v41,power_mw,139.101
mlw_v41,setup_slack_ns,0.008405
mlw_v41,synth_cells,46212
mlw_v41,timed_endpoints,50342
mlw_v41,wire_length_um,575981
