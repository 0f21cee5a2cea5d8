# pct macro targets

kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# crossings and asynchronous inputs, one clk_core period
[timing]
max_delay_ns = 8.333

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# functional port budgets
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# throughput with one lane, one sample set every four cycles, from the workload run
[[goal]]
figure = "bench_sets_per_kcycle"
min = 250

# sample strobe to trigger pin, over every run
[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 24

[[goal]]
figure = "trigger_latency_spread_cycles"
value = "bench_max_trigger_latency_cycles - bench_min_trigger_latency_cycles"
max = 0

# outline at 52% starting utilization with one lane, die 2168.64 x 1364.58 um
[[goal]]
figure = "die_area_um2"
max = 2959283
