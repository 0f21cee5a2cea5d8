name,figure,value
pct,bench_activity_from_ns,19463
pct,bench_activity_to_ns,54657
pct,bench_sets_per_kcycle,500
pct,bench_trigger_latency_cycles,22
pct,cell_area_um2,915026
pct,core_area_um2,3.0477e+06
pct,die_area_um2,3.12607e+06
pct,excepted_endpoints,5898
pct,exceptions,10
pct,hold_slack_ns,0.09898
pct,max_delays_ns,8.333
pct,period_ns,8.333
pct,power_mw,32.3205
pct,setup_slack_ns,0.62563
pct,synth_cells,48749
pct,timed_endpoints,28456
pct,trigger_latency_spread_cycles,0
pct,wire_length_um,3.21193e+06
