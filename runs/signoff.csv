name,figure,value
riser_pre,bench_bbo_delta_latency,13
riser_pre,bench_classes_per_kcycle,1000
riser_pre,bench_execution_wait_bursts,21
riser_pre,bench_execution_wait_relinking,57
riser_pre,bench_one_class_moves_per_kcycle,1000
riser_pre,bench_ord_words_after_rst_n,0
riser_pre,bench_two_class_moves_per_kcycle,1000
riser_pre,cell_area_um2,16200.8
riser_pre,core_area_um2,44375.5
riser_pre,die_area_um2,46251.8
riser_pre,excepted_endpoints,86
riser_pre,exceptions,9
riser_pre,hold_slack_ns,0.010801
riser_pre,max_delays_ns,1.1
riser_pre,period_ns,1.219
riser_pre,power_mw,89.9591
riser_pre,setup_slack_ns,0.032477
riser_pre,synth_cells,88163
riser_pre,timed_endpoints,87854
riser_pre,wire_length_um,1.04672e+06
riser_pre_b,bench_bbo_delta_latency,13
riser_pre_b,bench_classes_per_kcycle,1000
riser_pre_b,bench_execution_wait_bursts,21
riser_pre_b,bench_execution_wait_relinking,57
riser_pre_b,bench_one_class_moves_per_kcycle,1000
riser_pre_b,bench_ord_words_after_rst_n,0
riser_pre_b,bench_two_class_moves_per_kcycle,1000
riser_pre_b,cell_area_um2,16200.8
riser_pre_b,core_area_um2,44375.5
riser_pre_b,die_area_um2,46251.8
riser_pre_b,excepted_endpoints,86
riser_pre_b,exceptions,9
riser_pre_b,hold_slack_ns,0.010801
riser_pre_b,max_delays_ns,1.1
riser_pre_b,period_ns,1.176
riser_pre_b,power_mw,92.349
riser_pre_b,setup_slack_ns,0.022874
riser_pre_b,synth_cells,88163
riser_pre_b,timed_endpoints,87854
riser_pre_b,wire_length_um,1.04672e+06
riser_pre_c,bench_bbo_delta_latency,13
riser_pre_c,bench_classes_per_kcycle,1000
riser_pre_c,bench_execution_wait_bursts,21
riser_pre_c,bench_execution_wait_relinking,57
riser_pre_c,bench_one_class_moves_per_kcycle,1000
riser_pre_c,bench_ord_words_after_rst_n,0
riser_pre_c,bench_two_class_moves_per_kcycle,1000
riser_pre_c,cell_area_um2,16250.7
riser_pre_c,core_area_um2,44375.5
riser_pre_c,die_area_um2,46251.8
riser_pre_c,excepted_endpoints,86
riser_pre_c,exceptions,9
riser_pre_c,hold_slack_ns,0.010407
riser_pre_c,max_delays_ns,1.1
riser_pre_c,period_ns,1.111
riser_pre_c,power_mw,96.2192
riser_pre_c,setup_slack_ns,0.031276
riser_pre_c,synth_cells,88163
riser_pre_c,timed_endpoints,87854
riser_pre_c,wire_length_um,1.04128e+06
riser_pre_d,bench_bbo_delta_latency,13
riser_pre_d,bench_classes_per_kcycle,1000
riser_pre_d,bench_execution_wait_bursts,21
riser_pre_d,bench_execution_wait_relinking,57
riser_pre_d,bench_one_class_moves_per_kcycle,1000
riser_pre_d,bench_ord_words_after_rst_n,0
riser_pre_d,bench_two_class_moves_per_kcycle,1000
riser_pre_d,cell_area_um2,16217.7
riser_pre_d,core_area_um2,44375.5
riser_pre_d,die_area_um2,46251.8
riser_pre_d,excepted_endpoints,86
riser_pre_d,exceptions,9
riser_pre_d,hold_slack_ns,0.010823
riser_pre_d,max_delays_ns,1.1
riser_pre_d,period_ns,1.219
riser_pre_d,power_mw,37.9919
riser_pre_d,setup_slack_ns,0.027876
riser_pre_d,synth_cells,87799
riser_pre_d,timed_endpoints,87906
riser_pre_d,wire_length_um,1.0491e+06
riser_pre_e,bench_bbo_delta_latency,13
riser_pre_e,bench_classes_per_kcycle,1000
riser_pre_e,bench_execution_wait_bursts,21
riser_pre_e,bench_execution_wait_relinking,57
riser_pre_e,bench_one_class_moves_per_kcycle,1000
riser_pre_e,bench_ord_words_after_rst_n,0
riser_pre_e,bench_two_class_moves_per_kcycle,1000
riser_pre_e,bench_wide_level_wait,1780
riser_pre_e,cell_area_um2,18072.7
riser_pre_e,core_area_um2,44375.5
riser_pre_e,die_area_um2,46251.8
riser_pre_e,excepted_endpoints,86
riser_pre_e,exceptions,9
riser_pre_e,hold_slack_ns,0.010498
riser_pre_e,max_delays_ns,1.1
riser_pre_e,period_ns,1.176
riser_pre_e,power_mw,95.5372
riser_pre_e,setup_slack_ns,0.046783
riser_pre_e,synth_cells,97182
riser_pre_e,timed_endpoints,96348
riser_pre_e,wire_length_um,1.10669e+06
