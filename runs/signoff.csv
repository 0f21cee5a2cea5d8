name,figure,value
pct,bench_activity_from_ns,17525
pct,bench_activity_to_ns,49317
pct,bench_sets_per_kcycle,250
pct,bench_sram_access_rate_log,0.028315
pct,bench_sram_access_rate_table_0,0.007079
pct,bench_sram_access_rate_table_1,0.007079
pct,bench_sram_access_rate_table_2,0.007079
pct,bench_sram_access_rate_table_3,0.007079
pct,bench_trigger_latency_cycles,24
pct,cell_area_um2,774979
pct,core_area_um2,2.75512e+06
pct,die_area_um2,2.82965e+06
pct,excepted_endpoints,4318
pct,exceptions,10
pct,hold_slack_ns,0.097779
pct,max_delays_ns,7.5
pct,period_ns,7.5
pct,power_mw,24.7808
pct,setup_slack_ns,0.093081
pct,synth_cells,38385
pct,timed_endpoints,24699
pct,trigger_latency_spread_cycles,0
pct,wire_length_um,3.01976e+06
