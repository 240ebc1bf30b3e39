kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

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

[routing]
top_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram7_256x32 = 2.0

# Outline at RTL freeze: 54% utilization of the routed partition (141.3 x 90.1 um die,
# 12,730 um2), held to 53.5%..54.5%.
[[goal]]
figure = "die_area_um2"
min = 12615
max = 12845
