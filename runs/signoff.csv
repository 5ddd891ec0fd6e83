name,figure,value
riser_pre,bench_bbo_delta_latency,14
riser_pre,bench_classes_per_kcycle,1000
riser_pre,cell_area_um2,13239.5
riser_pre,core_area_um2,44375.5
riser_pre,die_area_um2,46251.8
riser_pre,excepted_endpoints,80
riser_pre,exceptions,10
riser_pre,hold_slack_ns,-0.013896
riser_pre,max_delays_ns,1.1
riser_pre,period_ns,1.219
riser_pre,power_mw,88.7657
riser_pre,setup_slack_ns,0.05187
riser_pre,synth_cells,69776
riser_pre,timed_endpoints,75437
riser_pre,wire_length_um,881792
