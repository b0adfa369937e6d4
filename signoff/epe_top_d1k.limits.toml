kind = "block"
kit = "ihp-sg13g2"
cells = 18000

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

# marker stream and reset, north
[[timing.port]]
name = ["mk_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 2.9]

# sample bus, north to south
[[timing.port]]
name = ["sbus_in*"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["sbus_out*"]
modes = ["func"]
output_ns = [0.0, 3.6]

# shaped samples, south
[[timing.port]]
name = ["sh_*"]
modes = ["func"]
output_ns = [0.0, 3.6]

# scan in every mode, and every port in shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_samples_per_clock"
min = 16

[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline of derivative D1K: four partition outlines, the spine and the channels
[[goal]]
figure = "die_area_um2"
max = 4620000
