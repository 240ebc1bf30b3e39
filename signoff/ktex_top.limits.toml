kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.090

[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.364]
against = "mean"

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.455]
against = "mean"

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 5.0

[[goal]]
figure = "bench_quads_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_latency_cycles"
max = 13

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "latency_difference_between_runs"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline at RTL freeze: the top on the 54% partition (358.8 x 227.4 um die, 81,600 um2),
# held to the same band as the partition.
[[goal]]
figure = "die_area_um2"
min = 80855
max = 82360
