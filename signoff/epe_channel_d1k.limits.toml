kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_samples_per_clock"
min = 16

# outline of derivative D1K: cells and 512-word banks at 48% utilization at placement,
# 1,059.84 um wide, at most 207 rows of 3.78 um
[[goal]]
figure = "die_area_um2"
max = 830000
