# Lane partition, 4.8 GS/s grade at lower power
kind = "block"
kit = "asap7"

# twice the 1,000 cells planned
cells = 2000

# 0.5% of the block's 3% static drop per rail
[limits]
ir_drop_pct = 0.5

# M8 and M9 carry power only
[routing]
top_layer = "M7"

# functional clocks: 1.2 GHz core and 600 MHz lane
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.060]

# scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lane_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]
