# bobr_ce sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the 30,000-cell estimate

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.138                  # 122.88 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

# port budgets, functional mode
[[timing.port]]
name = ["smp_in_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["smp_out_*"]
modes = ["func"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cmd_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput and latency, from the sustained workload run
[[goal]]
figure = "cycles_per_sample"
value = "bench_workload_cycles / bench_workload_samples"
max = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 48

# outline fixed at RTL freeze: bounding box 2,324.64 x 2,328.48 um of the L
# (5,412,877.7 um2), held to within one placement site either way
[[goal]]
figure = "die_area_um2"
min = 5412400
max = 5413400
