name,figure,value
pfu,bench_descriptors_per_khcycle,1000
pfu,bench_random_records_per_kcycle,836
pfu,bench_records_per_kcycle,864
pfu,cell_area_um2,9072.03
pfu,core_area_um2,28067.4
pfu,die_area_um2,28811.2
pfu,excepted_endpoints,868
pfu,exceptions,8
pfu,hold_slack_ns,0.010188
pfu,max_delays_ns,1
pfu,period_ns,1.176
pfu,power_mw,67.7541
pfu,setup_slack_ns,0.009326
pfu,synth_cells,53665
pfu,timed_endpoints,34014
pfu,wire_length_um,409649
