name,figure,value
pct,bench_activity_from_ns,19496
pct,bench_activity_to_ns,54817
pct,bench_sets_per_kcycle,250
pct,bench_sram_access_rate_log,0.028315
pct,bench_sram_access_rate_table_0,0.007079
pct,bench_sram_access_rate_table_1,0.007079
pct,bench_sram_access_rate_table_2,0.007079
pct,bench_sram_access_rate_table_3,0.007079
pct,bench_trigger_latency_cycles,24
pct,cell_area_um2,751494
pct,core_area_um2,2.73399e+06
pct,die_area_um2,2.80823e+06
pct,excepted_endpoints,5954
pct,exceptions,10
pct,hold_slack_ns,0.086214
pct,max_delays_ns,8.333
pct,period_ns,8.333
pct,power_mw,25.0228
pct,setup_slack_ns,0.348234
pct,synth_cells,37762
pct,timed_endpoints,24547
pct,trigger_latency_spread_cycles,0
pct,wire_length_um,3.01789e+06
pct_eco,bench_activity_from_ns,19496
pct_eco,bench_activity_to_ns,54817
pct_eco,bench_sets_per_kcycle,250
pct_eco,bench_sram_access_rate_log,0.028315
pct_eco,bench_sram_access_rate_table_0,0.007079
pct_eco,bench_sram_access_rate_table_1,0.007079
pct_eco,bench_sram_access_rate_table_2,0.007079
pct_eco,bench_sram_access_rate_table_3,0.007079
pct_eco,bench_trigger_latency_cycles,24
pct_eco,cell_area_um2,751494
pct_eco,core_area_um2,2.73399e+06
pct_eco,die_area_um2,2.80823e+06
pct_eco,excepted_endpoints,5954
pct_eco,exceptions,10
pct_eco,hold_slack_ns,0.086214
pct_eco,max_delays_ns,8.333
pct_eco,period_ns,8.333
pct_eco,power_mw,25.0236
pct_eco,setup_slack_ns,0.348234
pct_eco,synth_cells,37817
pct_eco,timed_endpoints,24549
pct_eco,trigger_latency_spread_cycles,0
pct_eco,wire_length_um,3.01943e+06
