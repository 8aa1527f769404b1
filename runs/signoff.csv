name,figure,value
mse_core,bench_cycles,6508
mse_core,bench_nak_latency_cycles,8
mse_core,bench_read_rate_511_pct,96.88
mse_core,bench_read_rate_pct,99.64
mse_core,bench_steady_end_ns,4649
mse_core,bench_steady_start_ns,2149
mse_core,bench_write_rate_511_pct,96.8
mse_core,bench_write_rate_pct,99.76
mse_core,cell_area_um2,9004.27
mse_core,core_area_um2,35272.5
mse_core,die_area_um2,35538.2
mse_core,excepted_endpoints,53904
mse_core,exceptions,5
mse_core,hold_slack_ns,0.010409
mse_core,multicycles,19
mse_core,period_ns,1
mse_core,power_mw,61.7128
mse_core,setup_slack_ns,0.119966
mse_core,synth_cells,44316
mse_core,timed_endpoints,125487
mse_core,wire_length_um,536777
mse_core_deep,bench_cycles,27558
mse_core_deep,bench_end_least_share_pct,23.47
mse_core_deep,bench_end_read_rate_pct,99.15
mse_core_deep,bench_end_request_rate_base_pct,99.9
mse_core_deep,bench_end_request_rate_pct,99.9
mse_core_deep,bench_end_write_rate_pct,96.1
mse_core_deep,bench_nak_latency_cycles,8
mse_core_deep,bench_read_rate_1023_pct,98.08
mse_core_deep,bench_read_rate_511_pct,100
mse_core_deep,bench_read_rate_980_pct,98.83
mse_core_deep,bench_read_rate_pct,99.82
mse_core_deep,bench_steady_end_ns,24259
mse_core_deep,bench_steady_start_ns,4259
mse_core_deep,bench_write_rate_1023_pct,98.24
mse_core_deep,bench_write_rate_511_pct,99.84
mse_core_deep,bench_write_rate_980_pct,99.04
mse_core_deep,bench_write_rate_pct,99.25
mse_core_deep,cell_area_um2,10494.3
mse_core_deep,core_area_um2,48381.6
mse_core_deep,die_area_um2,48689.7
mse_core_deep,excepted_endpoints,62492
mse_core_deep,exceptions,5
mse_core_deep,hold_slack_ns,0.011242
mse_core_deep,multicycles,19
mse_core_deep,period_ns,1
mse_core_deep,power_mw,86.6097
mse_core_deep,setup_slack_ns,0.095453
mse_core_deep,synth_cells,52563
mse_core_deep,timed_endpoints,146189
mse_core_deep,wire_length_um,658265
mse_core_eco1,bench_cycles,6508
mse_core_eco1,bench_end_least_share_pct,22.93
mse_core_eco1,bench_end_read_rate_pct,97.46
mse_core_eco1,bench_end_request_rate_base_pct,98.83
mse_core_eco1,bench_end_request_rate_pct,98.03
mse_core_eco1,bench_end_write_rate_pct,93.77
mse_core_eco1,bench_nak_latency_cycles,8
mse_core_eco1,bench_read_rate_511_pct,96.88
mse_core_eco1,bench_read_rate_pct,99.64
mse_core_eco1,bench_steady_end_ns,4649
mse_core_eco1,bench_steady_start_ns,2149
mse_core_eco1,bench_write_rate_511_pct,96.8
mse_core_eco1,bench_write_rate_pct,99.76
mse_core_eco1,cell_area_um2,9042.88
mse_core_eco1,core_area_um2,35272.5
mse_core_eco1,die_area_um2,35538.2
mse_core_eco1,excepted_endpoints,54040
mse_core_eco1,exceptions,5
mse_core_eco1,hold_slack_ns,0.010409
mse_core_eco1,multicycles,19
mse_core_eco1,period_ns,1
mse_core_eco1,power_mw,61.7766
mse_core_eco1,setup_slack_ns,0.119748
mse_core_eco1,synth_cells,44509
mse_core_eco1,timed_endpoints,125793
mse_core_eco1,wire_length_um,541484
mse_core_eco2,bench_cycles,6508
mse_core_eco2,bench_end_least_share_pct,22.93
mse_core_eco2,bench_end_read_rate_pct,97.46
mse_core_eco2,bench_end_request_rate_base_pct,98.83
mse_core_eco2,bench_end_request_rate_pct,98.03
mse_core_eco2,bench_end_write_rate_pct,93.77
mse_core_eco2,bench_nak_latency_cycles,8
mse_core_eco2,bench_read_rate_511_pct,96.88
mse_core_eco2,bench_read_rate_pct,99.64
mse_core_eco2,bench_steady_end_ns,4649
mse_core_eco2,bench_steady_start_ns,2149
mse_core_eco2,bench_write_rate_511_pct,96.8
mse_core_eco2,bench_write_rate_pct,99.76
mse_core_eco2,cell_area_um2,9111.64
mse_core_eco2,core_area_um2,35272.5
mse_core_eco2,die_area_um2,35538.2
mse_core_eco2,excepted_endpoints,54040
mse_core_eco2,exceptions,5
mse_core_eco2,hold_slack_ns,0.01041
mse_core_eco2,multicycles,19
mse_core_eco2,period_ns,1
mse_core_eco2,power_mw,61.7833
mse_core_eco2,setup_slack_ns,0.119737
mse_core_eco2,synth_cells,44465
mse_core_eco2,timed_endpoints,125793
mse_core_eco2,wire_length_um,541859
mse_core_eco3,bench_cycles,6508
mse_core_eco3,bench_end_least_share_pct,22.93
mse_core_eco3,bench_end_read_rate_pct,97.46
mse_core_eco3,bench_end_request_rate_base_pct,98.83
mse_core_eco3,bench_end_request_rate_pct,98.03
mse_core_eco3,bench_end_write_rate_pct,93.77
mse_core_eco3,bench_nak_latency_cycles,8
mse_core_eco3,bench_read_rate_511_pct,96.88
mse_core_eco3,bench_read_rate_pct,99.64
mse_core_eco3,bench_steady_end_ns,4649
mse_core_eco3,bench_steady_start_ns,2149
mse_core_eco3,bench_write_rate_511_pct,96.8
mse_core_eco3,bench_write_rate_pct,99.76
mse_core_eco3,cell_area_um2,9111.64
mse_core_eco3,core_area_um2,35272.5
mse_core_eco3,die_area_um2,35538.2
mse_core_eco3,excepted_endpoints,54040
mse_core_eco3,exceptions,5
mse_core_eco3,hold_slack_ns,0.01041
mse_core_eco3,multicycles,19
mse_core_eco3,period_ns,1
mse_core_eco3,power_mw,61.7833
mse_core_eco3,setup_slack_ns,0.119737
mse_core_eco3,synth_cells,44465
mse_core_eco3,timed_endpoints,125793
mse_core_eco3,wire_length_um,541859
mse_core_eco4,bench_cycles,28298
mse_core_eco4,bench_end_least_share_pct,23.2
mse_core_eco4,bench_end_read_rate_pct,98.11
mse_core_eco4,bench_end_request_rate_base_pct,98.83
mse_core_eco4,bench_end_request_rate_pct,98.57
mse_core_eco4,bench_end_write_rate_pct,94.79
mse_core_eco4,bench_nak_latency_cycles,8
mse_core_eco4,bench_read_rate_511_pct,96
mse_core_eco4,bench_read_rate_pct,97.94
mse_core_eco4,bench_steady_end_ns,24259
mse_core_eco4,bench_steady_start_ns,4259
mse_core_eco4,bench_write_rate_511_pct,96.48
mse_core_eco4,bench_write_rate_pct,98.27
mse_core_eco4,cell_area_um2,9209.4
mse_core_eco4,core_area_um2,35272.5
mse_core_eco4,die_area_um2,35538.2
mse_core_eco4,excepted_endpoints,54576
mse_core_eco4,exceptions,5
mse_core_eco4,hold_slack_ns,0.011177
mse_core_eco4,multicycles,19
mse_core_eco4,period_ns,1
mse_core_eco4,power_mw,64.5256
mse_core_eco4,setup_slack_ns,0.155831
mse_core_eco4,synth_cells,45881
mse_core_eco4,timed_endpoints,126898
mse_core_eco4,wire_length_um,556084
mse_core_fast,bench_cycles,28319
mse_core_fast,bench_end_least_share_pct,19.73
mse_core_fast,bench_end_read_rate_pct,83.41
mse_core_fast,bench_end_request_rate_base_pct,84.67
mse_core_fast,bench_end_request_rate_pct,84.2
mse_core_fast,bench_end_write_rate_pct,80.33
mse_core_fast,bench_nak_latency_cycles,8
mse_core_fast,bench_read_rate_511_pct,80
mse_core_fast,bench_read_rate_pct,82.88
mse_core_fast,bench_steady_end_ns,20254
mse_core_fast,bench_steady_start_ns,3574
mse_core_fast,bench_write_rate_511_pct,80.32
mse_core_fast,bench_write_rate_pct,83.16
mse_core_fast,cell_area_um2,9775.54
mse_core_fast,core_area_um2,35272.5
mse_core_fast,die_area_um2,35538.2
mse_core_fast,excepted_endpoints,54576
mse_core_fast,exceptions,5
mse_core_fast,hold_slack_ns,0.018146
mse_core_fast,multicycles,19
mse_core_fast,period_ns,0.833
mse_core_fast,power_mw,74.6468
mse_core_fast,setup_slack_ns,0.05749
mse_core_fast,synth_cells,46016
mse_core_fast,timed_endpoints,126903
mse_core_fast,wire_length_um,553207
mse_core_spares,bench_cycles,6508
mse_core_spares,bench_end_least_share_pct,22.93
mse_core_spares,bench_end_read_rate_pct,97.46
mse_core_spares,bench_end_request_rate_base_pct,98.83
mse_core_spares,bench_end_request_rate_pct,98.03
mse_core_spares,bench_end_write_rate_pct,93.77
mse_core_spares,bench_nak_latency_cycles,8
mse_core_spares,bench_read_rate_511_pct,96.88
mse_core_spares,bench_read_rate_pct,99.64
mse_core_spares,bench_steady_end_ns,4649
mse_core_spares,bench_steady_start_ns,2149
mse_core_spares,bench_write_rate_511_pct,96.8
mse_core_spares,bench_write_rate_pct,99.76
mse_core_spares,cell_area_um2,9111.64
mse_core_spares,core_area_um2,35272.5
mse_core_spares,die_area_um2,35538.2
mse_core_spares,excepted_endpoints,54040
mse_core_spares,exceptions,5
mse_core_spares,hold_slack_ns,0.01041
mse_core_spares,multicycles,19
mse_core_spares,period_ns,1
mse_core_spares,power_mw,61.7832
mse_core_spares,setup_slack_ns,0.119737
mse_core_spares,synth_cells,44509
mse_core_spares,timed_endpoints,125793
mse_core_spares,wire_length_um,541779
mse_top,bench_cycles,6508
mse_top,bench_nak_latency_cycles,8
mse_top,bench_read_rate_511_pct,96.88
mse_top,bench_read_rate_pct,99.64
mse_top,bench_steady_end_ns,4649
mse_top,bench_steady_start_ns,2149
mse_top,bench_write_rate_511_pct,96.8
mse_top,bench_write_rate_pct,99.76
mse_top,cell_area_um2,1216.23
mse_top,core_area_um2,3442.78
mse_top,die_area_um2,41616.5
mse_top,excepted_endpoints,23102
mse_top,exceptions,13
mse_top,hold_slack_ns,0.01211
mse_top,max_delays_ns,1
mse_top,multicycles,19
mse_top,period_ns,1
mse_top,power_mw,64.7959
mse_top,setup_slack_ns,0.241572
mse_top,synth_cells,5450
mse_top,timed_endpoints,25707
mse_top,wire_length_um,55281.7
mse_top_deep,bench_cycles,27558
mse_top_deep,bench_end_least_share_pct,23.47
mse_top_deep,bench_end_read_rate_pct,99.15
mse_top_deep,bench_end_request_rate_base_pct,99.9
mse_top_deep,bench_end_request_rate_pct,99.9
mse_top_deep,bench_end_write_rate_pct,96.1
mse_top_deep,bench_nak_latency_cycles,8
mse_top_deep,bench_read_rate_1023_pct,98.08
mse_top_deep,bench_read_rate_511_pct,100
mse_top_deep,bench_read_rate_980_pct,98.83
mse_top_deep,bench_read_rate_pct,99.82
mse_top_deep,bench_steady_end_ns,24259
mse_top_deep,bench_steady_start_ns,4259
mse_top_deep,bench_write_rate_1023_pct,98.24
mse_top_deep,bench_write_rate_511_pct,99.84
mse_top_deep,bench_write_rate_980_pct,99.04
mse_top_deep,bench_write_rate_pct,99.25
mse_top_deep,cell_area_um2,1270.49
mse_top_deep,core_area_um2,3984.1
mse_top_deep,die_area_um2,55737.7
mse_top_deep,excepted_endpoints,22848
mse_top_deep,exceptions,13
mse_top_deep,hold_slack_ns,0.010322
mse_top_deep,max_delays_ns,1
mse_top_deep,multicycles,19
mse_top_deep,period_ns,1
mse_top_deep,power_mw,89.8959
mse_top_deep,setup_slack_ns,0.197185
mse_top_deep,synth_cells,5783
mse_top_deep,timed_endpoints,25382
mse_top_deep,wire_length_um,56968.2
mse_top_eco1,bench_cycles,6508
mse_top_eco1,bench_end_least_share_pct,22.93
mse_top_eco1,bench_end_read_rate_pct,97.46
mse_top_eco1,bench_end_request_rate_base_pct,98.83
mse_top_eco1,bench_end_request_rate_pct,98.03
mse_top_eco1,bench_end_write_rate_pct,93.77
mse_top_eco1,bench_nak_latency_cycles,8
mse_top_eco1,bench_read_rate_511_pct,96.88
mse_top_eco1,bench_read_rate_pct,99.64
mse_top_eco1,bench_steady_end_ns,4649
mse_top_eco1,bench_steady_start_ns,2149
mse_top_eco1,bench_write_rate_511_pct,96.8
mse_top_eco1,bench_write_rate_pct,99.76
mse_top_eco1,cell_area_um2,1216.5
mse_top_eco1,core_area_um2,3442.78
mse_top_eco1,die_area_um2,41616.5
mse_top_eco1,excepted_endpoints,23102
mse_top_eco1,exceptions,13
mse_top_eco1,hold_slack_ns,0.0121
mse_top_eco1,max_delays_ns,1
mse_top_eco1,multicycles,19
mse_top_eco1,period_ns,1
mse_top_eco1,power_mw,64.8725
mse_top_eco1,setup_slack_ns,0.241732
mse_top_eco1,synth_cells,5450
mse_top_eco1,timed_endpoints,25698
mse_top_eco1,wire_length_um,55299.9
mse_top_eco2,bench_cycles,6508
mse_top_eco2,bench_end_least_share_pct,22.93
mse_top_eco2,bench_end_read_rate_pct,97.46
mse_top_eco2,bench_end_request_rate_base_pct,98.83
mse_top_eco2,bench_end_request_rate_pct,98.03
mse_top_eco2,bench_end_write_rate_pct,93.77
mse_top_eco2,bench_nak_latency_cycles,8
mse_top_eco2,bench_read_rate_511_pct,96.88
mse_top_eco2,bench_read_rate_pct,99.64
mse_top_eco2,bench_steady_end_ns,4649
mse_top_eco2,bench_steady_start_ns,2149
mse_top_eco2,bench_write_rate_511_pct,96.8
mse_top_eco2,bench_write_rate_pct,99.76
mse_top_eco2,cell_area_um2,1227.96
mse_top_eco2,core_area_um2,3442.78
mse_top_eco2,die_area_um2,41616.5
mse_top_eco2,excepted_endpoints,23102
mse_top_eco2,exceptions,13
mse_top_eco2,hold_slack_ns,0.0121
mse_top_eco2,max_delays_ns,1
mse_top_eco2,multicycles,19
mse_top_eco2,period_ns,1
mse_top_eco2,power_mw,64.8803
mse_top_eco2,setup_slack_ns,0.241397
mse_top_eco2,synth_cells,5450
mse_top_eco2,timed_endpoints,25698
mse_top_eco2,wire_length_um,55344.7
mse_top_eco3,bench_cycles,6508
mse_top_eco3,bench_end_least_share_pct,22.93
mse_top_eco3,bench_end_read_rate_pct,97.46
mse_top_eco3,bench_end_request_rate_base_pct,98.83
mse_top_eco3,bench_end_request_rate_pct,98.03
mse_top_eco3,bench_end_write_rate_pct,93.77
mse_top_eco3,bench_nak_latency_cycles,8
mse_top_eco3,bench_read_rate_511_pct,96.88
mse_top_eco3,bench_read_rate_pct,99.64
mse_top_eco3,bench_steady_end_ns,4649
mse_top_eco3,bench_steady_start_ns,2149
mse_top_eco3,bench_write_rate_511_pct,96.8
mse_top_eco3,bench_write_rate_pct,99.76
mse_top_eco3,cell_area_um2,1210.11
mse_top_eco3,core_area_um2,3442.78
mse_top_eco3,die_area_um2,41616.5
mse_top_eco3,excepted_endpoints,21666
mse_top_eco3,exceptions,13
mse_top_eco3,hold_slack_ns,0.012569
mse_top_eco3,max_delays_ns,1
mse_top_eco3,multicycles,19
mse_top_eco3,period_ns,1
mse_top_eco3,power_mw,64.8815
mse_top_eco3,setup_slack_ns,0.24084
mse_top_eco3,synth_cells,5346
mse_top_eco3,timed_endpoints,25190
mse_top_eco3,wire_length_um,56407.7
mse_top_eco4,bench_cycles,28298
mse_top_eco4,bench_end_least_share_pct,23.2
mse_top_eco4,bench_end_read_rate_pct,98.11
mse_top_eco4,bench_end_request_rate_base_pct,98.83
mse_top_eco4,bench_end_request_rate_pct,98.57
mse_top_eco4,bench_end_write_rate_pct,94.79
mse_top_eco4,bench_nak_latency_cycles,8
mse_top_eco4,bench_read_rate_511_pct,96
mse_top_eco4,bench_read_rate_pct,97.94
mse_top_eco4,bench_steady_end_ns,24259
mse_top_eco4,bench_steady_start_ns,4259
mse_top_eco4,bench_write_rate_511_pct,96.48
mse_top_eco4,bench_write_rate_pct,98.27
mse_top_eco4,cell_area_um2,1287.59
mse_top_eco4,core_area_um2,3442.78
mse_top_eco4,die_area_um2,41616.5
mse_top_eco4,excepted_endpoints,22836
mse_top_eco4,exceptions,13
mse_top_eco4,hold_slack_ns,0.011371
mse_top_eco4,max_delays_ns,1
mse_top_eco4,multicycles,19
mse_top_eco4,period_ns,1
mse_top_eco4,power_mw,67.9191
mse_top_eco4,setup_slack_ns,0.236415
mse_top_eco4,synth_cells,5775
mse_top_eco4,timed_endpoints,25340
mse_top_eco4,wire_length_um,56996.9
mse_top_fast,bench_cycles,28319
mse_top_fast,bench_end_least_share_pct,19.73
mse_top_fast,bench_end_read_rate_pct,83.41
mse_top_fast,bench_end_request_rate_base_pct,84.67
mse_top_fast,bench_end_request_rate_pct,84.2
mse_top_fast,bench_end_write_rate_pct,80.33
mse_top_fast,bench_nak_latency_cycles,8
mse_top_fast,bench_read_rate_511_pct,80
mse_top_fast,bench_read_rate_pct,82.88
mse_top_fast,bench_steady_end_ns,20254
mse_top_fast,bench_steady_start_ns,3574
mse_top_fast,bench_write_rate_511_pct,80.32
mse_top_fast,bench_write_rate_pct,83.16
mse_top_fast,cell_area_um2,1238.82
mse_top_fast,core_area_um2,3442.78
mse_top_fast,die_area_um2,41616.5
mse_top_fast,excepted_endpoints,22838
mse_top_fast,exceptions,13
mse_top_fast,hold_slack_ns,0.011373
mse_top_fast,max_delays_ns,0.833
mse_top_fast,multicycles,19
mse_top_fast,period_ns,0.833
mse_top_fast,power_mw,78.3687
mse_top_fast,setup_slack_ns,0.058358
mse_top_fast,synth_cells,5800
mse_top_fast,timed_endpoints,25341
mse_top_fast,wire_length_um,55818.6
mse_top_spares,bench_cycles,6508
mse_top_spares,bench_end_least_share_pct,22.93
mse_top_spares,bench_end_read_rate_pct,97.46
mse_top_spares,bench_end_request_rate_base_pct,98.83
mse_top_spares,bench_end_request_rate_pct,98.03
mse_top_spares,bench_end_write_rate_pct,93.77
mse_top_spares,bench_nak_latency_cycles,8
mse_top_spares,bench_read_rate_511_pct,96.88
mse_top_spares,bench_read_rate_pct,99.64
mse_top_spares,bench_steady_end_ns,4649
mse_top_spares,bench_steady_start_ns,2149
mse_top_spares,bench_write_rate_511_pct,96.8
mse_top_spares,bench_write_rate_pct,99.76
mse_top_spares,cell_area_um2,1227.96
mse_top_spares,core_area_um2,3442.78
mse_top_spares,die_area_um2,41616.5
mse_top_spares,excepted_endpoints,23102
mse_top_spares,exceptions,13
mse_top_spares,hold_slack_ns,0.0121
mse_top_spares,max_delays_ns,1
mse_top_spares,multicycles,19
mse_top_spares,period_ns,1
mse_top_spares,power_mw,64.8802
mse_top_spares,setup_slack_ns,0.241397
mse_top_spares,synth_cells,5450
mse_top_spares,timed_endpoints,25698
mse_top_spares,wire_length_um,55344.7
