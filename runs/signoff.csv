name,figure,value
pfu,bench_descriptors_per_khcycle,1000
pfu,bench_random_records_per_kcycle,837
pfu,bench_records_per_kcycle,864
pfu,cell_area_um2,8502.3
pfu,core_area_um2,28557.3
pfu,die_area_um2,29307.1
pfu,excepted_endpoints,812
pfu,exceptions,8
pfu,hold_slack_ns,0.002595
pfu,logic_power_mw,7.63037
pfu,max_delays_ns,1
pfu,period_ns,1.176
pfu,power_mw,65.3286
pfu,setup_slack_ns,0.015976
pfu,synth_cells,53411
pfu,timed_endpoints,33928
pfu,wire_length_um,409936
pfu-950,bench_descriptors_per_khcycle,1000
pfu-950,bench_random_records_per_kcycle,837
pfu-950,bench_records_per_kcycle,864
pfu-950,cell_area_um2,8502.3
pfu-950,core_area_um2,28557.3
pfu-950,die_area_um2,29307.1
pfu-950,excepted_endpoints,812
pfu-950,exceptions,8
pfu-950,hold_slack_ns,0.002595
pfu-950,logic_power_mw,8.47154
pfu-950,max_delays_ns,1
pfu-950,period_ns,1.052
pfu-950,power_mw,68.8847
pfu-950,setup_slack_ns,0.003939
pfu-950,synth_cells,53411
pfu-950,timed_endpoints,33928
pfu-950,wire_length_um,409936
pfu-a1,bench_descriptors_per_khcycle,1000
pfu-a1,bench_random_records_per_kcycle,818
pfu-a1,bench_records_per_kcycle,836
pfu-a1,cell_area_um2,8502.3
pfu-a1,core_area_um2,28557.3
pfu-a1,die_area_um2,29307.1
pfu-a1,excepted_endpoints,812
pfu-a1,exceptions,8
pfu-a1,hold_slack_ns,0.002595
pfu-a1,logic_power_mw,7.23968
pfu-a1,max_delays_ns,1
pfu-a1,period_ns,1.176
pfu-a1,power_mw,64.9373
pfu-a1,setup_slack_ns,0.015976
pfu-a1,synth_cells,52573
pfu-a1,timed_endpoints,33930
pfu-a1,wire_length_um,410724
pfu-a1-950,bench_descriptors_per_khcycle,1000
pfu-a1-950,bench_random_records_per_kcycle,818
pfu-a1-950,bench_records_per_kcycle,836
pfu-a1-950,cell_area_um2,8502.3
pfu-a1-950,core_area_um2,28557.3
pfu-a1-950,die_area_um2,29307.1
pfu-a1-950,excepted_endpoints,812
pfu-a1-950,exceptions,8
pfu-a1-950,hold_slack_ns,0.002595
pfu-a1-950,logic_power_mw,8.0348
pfu-a1-950,max_delays_ns,1
pfu-a1-950,period_ns,1.052
pfu-a1-950,power_mw,68.4467
pfu-a1-950,setup_slack_ns,0.004243
pfu-a1-950,synth_cells,52573
pfu-a1-950,timed_endpoints,33930
pfu-a1-950,wire_length_um,410724
pfu-c,bench_descriptors_per_khcycle,1000
pfu-c,bench_random_records_per_kcycle,837
pfu-c,bench_records_per_kcycle,864
pfu-c,cell_area_um2,8529.11
pfu-c,core_area_um2,22767.5
pfu-c,die_area_um2,23437.9
pfu-c,excepted_endpoints,812
pfu-c,exceptions,8
pfu-c,hold_slack_ns,0.002627
pfu-c,logic_power_mw,7.53588
pfu-c,max_delays_ns,1
pfu-c,period_ns,1.176
pfu-c,power_mw,65.2232
pfu-c,setup_slack_ns,0.02015
pfu-c,synth_cells,53411
pfu-c,timed_endpoints,33928
pfu-c,wire_length_um,404414
pfu-c-950,bench_descriptors_per_khcycle,1000
pfu-c-950,bench_random_records_per_kcycle,837
pfu-c-950,bench_records_per_kcycle,864
pfu-c-950,cell_area_um2,8529.11
pfu-c-950,core_area_um2,22767.5
pfu-c-950,die_area_um2,23437.9
pfu-c-950,excepted_endpoints,812
pfu-c-950,exceptions,8
pfu-c-950,hold_slack_ns,0.002627
pfu-c-950,logic_power_mw,8.36631
pfu-c-950,max_delays_ns,1
pfu-c-950,period_ns,1.052
pfu-c-950,power_mw,68.7672
pfu-c-950,setup_slack_ns,0.005057
pfu-c-950,synth_cells,53411
pfu-c-950,timed_endpoints,33928
pfu-c-950,wire_length_um,404414
pfu-c-a1,bench_descriptors_per_khcycle,1000
pfu-c-a1,bench_random_records_per_kcycle,818
pfu-c-a1,bench_records_per_kcycle,836
pfu-c-a1,cell_area_um2,8529.11
pfu-c-a1,core_area_um2,22767.5
pfu-c-a1,die_area_um2,23437.9
pfu-c-a1,excepted_endpoints,812
pfu-c-a1,exceptions,8
pfu-c-a1,hold_slack_ns,0.002627
pfu-c-a1,logic_power_mw,7.14954
pfu-c-a1,max_delays_ns,1
pfu-c-a1,period_ns,1.176
pfu-c-a1,power_mw,64.8359
pfu-c-a1,setup_slack_ns,0.020158
pfu-c-a1,synth_cells,52573
pfu-c-a1,timed_endpoints,33930
pfu-c-a1,wire_length_um,404906
pfu-c-a1-950,bench_descriptors_per_khcycle,1000
pfu-c-a1-950,bench_random_records_per_kcycle,818
pfu-c-a1-950,bench_records_per_kcycle,836
pfu-c-a1-950,cell_area_um2,8529.11
pfu-c-a1-950,core_area_um2,22767.5
pfu-c-a1-950,die_area_um2,23437.9
pfu-c-a1-950,excepted_endpoints,812
pfu-c-a1-950,exceptions,8
pfu-c-a1-950,hold_slack_ns,0.002627
pfu-c-a1-950,logic_power_mw,7.93444
pfu-c-a1-950,max_delays_ns,1
pfu-c-a1-950,period_ns,1.052
pfu-c-a1-950,power_mw,68.3337
pfu-c-a1-950,setup_slack_ns,0.004995
pfu-c-a1-950,synth_cells,52573
pfu-c-a1-950,timed_endpoints,33930
pfu-c-a1-950,wire_length_um,404906
