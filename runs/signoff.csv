name,figure,value
pfu,bench_descriptors_per_khcycle,1000
pfu,bench_random_records_per_kcycle,836
pfu,bench_records_per_kcycle,864
pfu,cell_area_um2,8467.96
pfu,core_area_um2,28557.3
pfu,die_area_um2,29307.1
pfu,excepted_endpoints,812
pfu,exceptions,8
pfu,hold_slack_ns,0.002784
pfu,logic_power_mw,7.47656
pfu,max_delays_ns,1
pfu,period_ns,1.176
pfu,power_mw,65.1721
pfu,setup_slack_ns,0.01634
pfu,synth_cells,53285
pfu,timed_endpoints,33924
pfu,wire_length_um,409379
pfu-950,bench_descriptors_per_khcycle,1000
pfu-950,bench_random_records_per_kcycle,836
pfu-950,bench_records_per_kcycle,864
pfu-950,cell_area_um2,8467.96
pfu-950,core_area_um2,28557.3
pfu-950,die_area_um2,29307.1
pfu-950,excepted_endpoints,812
pfu-950,exceptions,8
pfu-950,hold_slack_ns,0.002784
pfu-950,logic_power_mw,8.29917
pfu-950,max_delays_ns,1
pfu-950,period_ns,1.052
pfu-950,power_mw,68.7093
pfu-950,setup_slack_ns,0.004663
pfu-950,synth_cells,53285
pfu-950,timed_endpoints,33924
pfu-950,wire_length_um,409379
pfu-a1,bench_descriptors_per_khcycle,1000
pfu-a1,bench_random_records_per_kcycle,820
pfu-a1,bench_records_per_kcycle,836
pfu-a1,cell_area_um2,8467.96
pfu-a1,core_area_um2,28557.3
pfu-a1,die_area_um2,29307.1
pfu-a1,excepted_endpoints,812
pfu-a1,exceptions,8
pfu-a1,hold_slack_ns,0.002801
pfu-a1,logic_power_mw,7.09189
pfu-a1,max_delays_ns,1
pfu-a1,period_ns,1.176
pfu-a1,power_mw,64.7871
pfu-a1,setup_slack_ns,0.016468
pfu-a1,synth_cells,52926
pfu-a1,timed_endpoints,33926
pfu-a1,wire_length_um,410161
pfu-a1-950,bench_descriptors_per_khcycle,1000
pfu-a1-950,bench_random_records_per_kcycle,820
pfu-a1-950,bench_records_per_kcycle,836
pfu-a1-950,cell_area_um2,8467.96
pfu-a1-950,core_area_um2,28557.3
pfu-a1-950,die_area_um2,29307.1
pfu-a1-950,excepted_endpoints,812
pfu-a1-950,exceptions,8
pfu-a1-950,hold_slack_ns,0.002801
pfu-a1-950,logic_power_mw,7.86914
pfu-a1-950,max_delays_ns,1
pfu-a1-950,period_ns,1.052
pfu-a1-950,power_mw,68.2784
pfu-a1-950,setup_slack_ns,0.004662
pfu-a1-950,synth_cells,52926
pfu-a1-950,timed_endpoints,33926
pfu-a1-950,wire_length_um,410161
pfu-c,bench_descriptors_per_khcycle,1000
pfu-c,bench_random_records_per_kcycle,836
pfu-c,bench_records_per_kcycle,864
pfu-c,cell_area_um2,8511.38
pfu-c,core_area_um2,22767.5
pfu-c,die_area_um2,23437.9
pfu-c,excepted_endpoints,812
pfu-c,exceptions,8
pfu-c,hold_slack_ns,0.002806
pfu-c,logic_power_mw,7.61569
pfu-c,max_delays_ns,1
pfu-c,period_ns,1.176
pfu-c,power_mw,65.3046
pfu-c,setup_slack_ns,0.026994
pfu-c,synth_cells,53285
pfu-c,timed_endpoints,33924
pfu-c,wire_length_um,404174
pfu-c-950,bench_descriptors_per_khcycle,1000
pfu-c-950,bench_random_records_per_kcycle,836
pfu-c-950,bench_records_per_kcycle,864
pfu-c-950,cell_area_um2,8511.38
pfu-c-950,core_area_um2,22767.5
pfu-c-950,die_area_um2,23437.9
pfu-c-950,excepted_endpoints,812
pfu-c-950,exceptions,8
pfu-c-950,hold_slack_ns,0.002806
pfu-c-950,logic_power_mw,8.45405
pfu-c-950,max_delays_ns,1
pfu-c-950,period_ns,1.052
pfu-c-950,power_mw,68.8567
pfu-c-950,setup_slack_ns,0.008343
pfu-c-950,synth_cells,53285
pfu-c-950,timed_endpoints,33924
pfu-c-950,wire_length_um,404174
pfu-c-a1,bench_descriptors_per_khcycle,1000
pfu-c-a1,bench_random_records_per_kcycle,820
pfu-c-a1,bench_records_per_kcycle,836
pfu-c-a1,cell_area_um2,8511.38
pfu-c-a1,core_area_um2,22767.5
pfu-c-a1,die_area_um2,23437.9
pfu-c-a1,excepted_endpoints,812
pfu-c-a1,exceptions,8
pfu-c-a1,hold_slack_ns,0.002806
pfu-c-a1,logic_power_mw,7.23273
pfu-c-a1,max_delays_ns,1
pfu-c-a1,period_ns,1.176
pfu-c-a1,power_mw,64.9209
pfu-c-a1,setup_slack_ns,0.026994
pfu-c-a1,synth_cells,52926
pfu-c-a1,timed_endpoints,33926
pfu-c-a1,wire_length_um,404847
pfu-c-a1-950,bench_descriptors_per_khcycle,1000
pfu-c-a1-950,bench_random_records_per_kcycle,820
pfu-c-a1-950,bench_records_per_kcycle,836
pfu-c-a1-950,cell_area_um2,8511.38
pfu-c-a1-950,core_area_um2,22767.5
pfu-c-a1-950,die_area_um2,23437.9
pfu-c-a1-950,excepted_endpoints,812
pfu-c-a1-950,exceptions,8
pfu-c-a1-950,hold_slack_ns,0.002806
pfu-c-a1-950,logic_power_mw,8.02593
pfu-c-a1-950,max_delays_ns,1
pfu-c-a1-950,period_ns,1.052
pfu-c-a1-950,power_mw,68.4272
pfu-c-a1-950,setup_slack_ns,0.007773
pfu-c-a1-950,synth_cells,52926
pfu-c-a1-950,timed_endpoints,33926
pfu-c-a1-950,wire_length_um,404847
