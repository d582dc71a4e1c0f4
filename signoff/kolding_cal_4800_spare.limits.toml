# Kolding-CAL top level, 4.8 GS/s grade at lower power with spare cells
kind = "block"
kit = "asap7"

# twice the 46,000 cells planned at this level, lane partitions aside
cells = 92000

# 2.5% of the block's 3% static drop per rail
[limits]
ir_drop_pct = 2.5

# M8 and M9 carry power only
[routing]
top_layer = "M7"

# SRAM power for the drop analysis: 1.5 mW at 1.0 GHz, scaled to 1.2 GHz
[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_256x32 = 1.8
macro_mw.fakeram7_128x64 = 1.8

# functional clocks: 1.2 GHz core and 600 MHz lanes
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lane_clk*"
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
name = "lane_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# source-synchronous lane inputs, timed from the lane clock pin; the sub-ADC's
# output window after its clock edge is the same as in the 4.0 GS/s grade
[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.2, 0.9]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lane_marker*"
modes = ["func"]
input_ns = [0.2, 0.9]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# configuration packets
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# corrected output
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# drivers and loads of every other port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput of the workload run
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# the same frozen outline as the 4.0 GS/s grade: a 205.74 um box less a
# 102.87 um notch, counted as its bounding box
[[goal]]
figure = "die_area_um2"
max = 42329
