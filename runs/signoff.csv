name,figure,value
pct,bench_activity_from_ns,19496
pct,bench_activity_to_ns,54817
pct,bench_sets_per_kcycle,250
pct,bench_trigger_latency_cycles,24
pct,cell_area_um2,832947
pct,core_area_um2,2.88305e+06
pct,die_area_um2,2.95928e+06
pct,excepted_endpoints,5898
pct,exceptions,10
pct,hold_slack_ns,0.103202
pct,max_delays_ns,8.333
pct,period_ns,8.333
pct,power_mw,24.6495
pct,setup_slack_ns,0.903417
pct,synth_cells,41979
pct,timed_endpoints,27060
pct,trigger_latency_spread_cycles,0
pct,wire_length_um,2.99355e+06
pct_eco,bench_activity_from_ns,19496
pct_eco,bench_activity_to_ns,54817
pct_eco,bench_sets_per_kcycle,250
pct_eco,bench_trigger_latency_cycles,24
pct_eco,cell_area_um2,837603
pct_eco,core_area_um2,2.88305e+06
pct_eco,die_area_um2,2.95928e+06
pct_eco,excepted_endpoints,5966
pct_eco,exceptions,10
pct_eco,hold_slack_ns,0.061954
pct_eco,max_delays_ns,8.333
pct_eco,period_ns,8.333
pct_eco,power_mw,25.0159
pct_eco,setup_slack_ns,0.596858
pct_eco,synth_cells,42092
pct_eco,timed_endpoints,27190
pct_eco,trigger_latency_spread_cycles,0
pct_eco,wire_length_um,3.03906e+06
