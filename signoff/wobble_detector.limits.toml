# Wobble detector: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 105,000 cells
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: setup uncertainty 3% of each period, hold 50 ps
# core_clk at the 175 MHz speed grade (5.714 ns), which also covers the base grade of 155 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.171]

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["lens_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# Front-end bus in, west
[[timing.port]]
name = ["fe_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.5]

# Bus out to the acquisition block, east
[[timing.port]]
name = ["acq_*"]
modes = ["func", "shift"]
output_ns = [0.0, 5.0]

# Result link, north
[[timing.port]]
name = ["res_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.9]

# Lens driver, south
[[timing.port]]
name = ["lens_*"]
modes = ["func", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# Test pads, scan shift only
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Every port, clocks and resets too
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Correlator pass at three lanes, the count nearest the planned 105,000 cells:
# ceil(32 / 3) = 11 rounds of 128 cycles
[[goal]]
figure = "bench_pass_cycles"
max = 1408

# Focus loop, at most 300 cycles beyond the pass
[[goal]]
figure = "bench_loop_cycles"
max = 1708

# Outline fixed at RTL freeze: a 1.6:1 rectangle at 62% starting utilization
# (2,754.72 x 1,719.90 um at three lanes)
[[goal]]
figure = "die_area_um2"
max = 4738000
