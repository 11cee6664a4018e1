name,figure,value
pfu,bench_descriptors_per_khcycle,1000
pfu,bench_random_records_per_kcycle,836
pfu,bench_records_per_kcycle,864
pfu,cell_area_um2,9096.53
pfu,core_area_um2,28557.3
pfu,die_area_um2,29307.1
pfu,excepted_endpoints,868
pfu,exceptions,8
pfu,hold_slack_ns,0.006436
pfu,max_delays_ns,1
pfu,period_ns,1.176
pfu,power_mw,68.5974
pfu,setup_slack_ns,0.010995
pfu,synth_cells,53665
pfu,timed_endpoints,34020
pfu,wire_length_um,410730
