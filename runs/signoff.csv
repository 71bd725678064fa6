name,figure,value
cluster,bench_candidates_per_kcycle,1000
cluster,bench_cycles,26479
cluster,bench_idle_end_ns,31134
cluster,bench_idle_start_ns,27606
cluster,bench_latency_cycles,16
cluster,bench_load_end_ns,27582
cluster,bench_load_start_ns,18174
cluster,bench_random_candidates_per_kcycle,717
cluster,cell_area_um2,2059.15
cluster,core_area_um2,6566.25
cluster,die_area_um2,76961.4
cluster,excepted_endpoints,832
cluster,exceptions,16
cluster,hold_slack_ns,0.01366
cluster,max_delays_ns,1.176
cluster,period_ns,1.176
cluster,power_mw,117.438
cluster,setup_slack_ns,0.187344
cluster,synth_cells,8550
cluster,timed_endpoints,15652
cluster,wire_length_um,136974
cluster_1ghz,bench_candidates_per_kcycle,1000
cluster_1ghz,bench_cycles,28780
cluster_1ghz,bench_idle_end_ns,28776
cluster_1ghz,bench_idle_start_ns,25776
cluster_1ghz,bench_latency_cycles,16
cluster_1ghz,bench_load_end_ns,25756
cluster_1ghz,bench_load_start_ns,17756
cluster_1ghz,bench_random_candidates_per_kcycle,717
cluster_1ghz,cell_area_um2,1979.66
cluster_1ghz,core_area_um2,6566.25
cluster_1ghz,die_area_um2,76961.4
cluster_1ghz,excepted_endpoints,836
cluster_1ghz,exceptions,16
cluster_1ghz,hold_slack_ns,0.013892
cluster_1ghz,max_delays_ns,1
cluster_1ghz,period_ns,1
cluster_1ghz,power_mw,135.875
cluster_1ghz,setup_slack_ns,0.023691
cluster_1ghz,std_cell_power_mw,1.27474
cluster_1ghz,synth_cells,8540
cluster_1ghz,timed_endpoints,15664
cluster_1ghz,tree_power_mw,0.459603
cluster_1ghz,wire_length_um,142376
cluster_eco,bench_candidates_per_kcycle,1000
cluster_eco,bench_cycles,26479
cluster_eco,bench_idle_end_ns,31134
cluster_eco,bench_idle_start_ns,27606
cluster_eco,bench_latency_cycles,16
cluster_eco,bench_load_end_ns,27582
cluster_eco,bench_load_start_ns,18174
cluster_eco,bench_random_candidates_per_kcycle,717
cluster_eco,cell_area_um2,2062.43
cluster_eco,core_area_um2,6566.25
cluster_eco,die_area_um2,76961.4
cluster_eco,excepted_endpoints,836
cluster_eco,exceptions,16
cluster_eco,hold_slack_ns,0.013408
cluster_eco,max_delays_ns,1.176
cluster_eco,period_ns,1.176
cluster_eco,power_mw,117.44
cluster_eco,setup_slack_ns,0.186966
cluster_eco,synth_cells,8547
cluster_eco,timed_endpoints,15664
cluster_eco,wire_length_um,137396
cluster_w32,bench_candidates_per_kcycle,1000
cluster_w32,bench_cycles,26479
cluster_w32,bench_idle_end_ns,31134
cluster_w32,bench_idle_start_ns,27606
cluster_w32,bench_latency_cycles,16
cluster_w32,bench_load_end_ns,27582
cluster_w32,bench_load_start_ns,18174
cluster_w32,bench_random_candidates_per_kcycle,717
cluster_w32,cell_area_um2,2014.58
cluster_w32,core_area_um2,6566.25
cluster_w32,die_area_um2,76961.4
cluster_w32,excepted_endpoints,836
cluster_w32,exceptions,16
cluster_w32,hold_slack_ns,0.014275
cluster_w32,max_delays_ns,1.176
cluster_w32,period_ns,1.176
cluster_w32,power_mw,163.207
cluster_w32,setup_slack_ns,0.159875
cluster_w32,synth_cells,8572
cluster_w32,timed_endpoints,15664
cluster_w32,wire_length_um,146075
engine,bench_candidates_per_kcycle,1000
engine,bench_cycles,26479
engine,bench_idle_end_ns,31134
engine,bench_idle_start_ns,27606
engine,bench_latency_cycles,16
engine,bench_load_end_ns,27582
engine,bench_load_start_ns,18174
engine,bench_random_candidates_per_kcycle,717
engine,cell_area_um2,4126.69
engine,core_area_um2,16608.6
engine,die_area_um2,16890.5
engine,excepted_endpoints,0
engine,exceptions,4
engine,hold_slack_ns,0.014993
engine,period_ns,1.176
engine,power_mw,29.0696
engine,setup_slack_ns,0.050762
engine,synth_cells,20371
engine,timed_endpoints,24048
engine,wire_length_um,228379
engine_1ghz,bench_candidates_per_kcycle,1000
engine_1ghz,bench_cycles,28780
engine_1ghz,bench_idle_end_ns,28776
engine_1ghz,bench_idle_start_ns,25776
engine_1ghz,bench_latency_cycles,16
engine_1ghz,bench_load_end_ns,25756
engine_1ghz,bench_load_start_ns,17756
engine_1ghz,bench_random_candidates_per_kcycle,717
engine_1ghz,cell_area_um2,4201.23
engine_1ghz,core_area_um2,16608.6
engine_1ghz,die_area_um2,16890.5
engine_1ghz,excepted_endpoints,0
engine_1ghz,exceptions,4
engine_1ghz,hold_slack_ns,0.014035
engine_1ghz,period_ns,1
engine_1ghz,power_mw,33.4698
engine_1ghz,setup_slack_ns,0.024241
engine_1ghz,std_cell_power_mw,1.50979
engine_1ghz,synth_cells,21598
engine_1ghz,timed_endpoints,24048
engine_1ghz,tree_power_mw,0.338206
engine_1ghz,wire_length_um,232242
engine_w32,bench_candidates_per_kcycle,1000
engine_w32,bench_cycles,26479
engine_w32,bench_idle_end_ns,31134
engine_w32,bench_idle_start_ns,27606
engine_w32,bench_latency_cycles,16
engine_w32,bench_load_end_ns,27582
engine_w32,bench_load_start_ns,18174
engine_w32,bench_random_candidates_per_kcycle,717
engine_w32,cell_area_um2,4155.52
engine_w32,core_area_um2,16608.6
engine_w32,die_area_um2,16890.5
engine_w32,excepted_endpoints,0
engine_w32,exceptions,4
engine_w32,hold_slack_ns,0.014699
engine_w32,period_ns,1.176
engine_w32,power_mw,40.5129
engine_w32,setup_slack_ns,0.025259
engine_w32,synth_cells,20372
engine_w32,timed_endpoints,24192
engine_w32,wire_length_um,244859
