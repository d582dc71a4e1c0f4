# Kolding-CAL top level, release 1.4.2: the busy bit and the lanes' core reset, a second metal-only fix
include = "signoff/kolding_cal_4800_spare.limits.toml"
design = "repair/design.json"

# The patched copy's synthesized netlist stands for the synthesized design
[files]
synth = "build/repair/synth.v"
def = "build/repair/final.def"
gds = "build/repair/final.gds"

# Release 1.4.1's routed top is the start
# The round reconnects spare cells and reroutes the changed nets in the metal and via layers alone.
[frozen]
start = "build/clip/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only fix: every cell of release 1.4.1 stays in its place with its master, and the spares take the new logic"

# The round's own targets
# The round changes the pins of 9 nets, and the bound on the rerouted nets is twice that, as the
# specification derives.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 18

[[mode]]
name = "func"
sdc = ["grade/constraints/kolding_cal.func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/constraints/kolding_cal.shift.sdc"]

# scan ports in functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# scan ports in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Functional ports keep their functional budgets in shift mode
[[timing.port]]
name = "lane_data*"
modes = ["shift"]
input_ns = [0.2, 0.9]

[[timing.port]]
name = "lane_marker*"
modes = ["shift"]
input_ns = [0.2, 0.9]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

# SRAM macros, with the project's own models and the corner views that make scales from
# the kit's typical one
[[macro]]
name = "fakeram_256x64"
model = ["build/repair/tree/rtl/models/fakeram_256x64.sv"]
lib = { slow = "build/spare/build/views/sram/fakeram_256x64_ss.lib", typical = "build/spare/build/views/sram/fakeram_256x64_tt.lib", fast = "build/spare/build/views/sram/fakeram_256x64_ff.lib" }

# the filtered-error memory takes the bench's model, which checks the order of its writes
[[macro]]
name = "fakeram7_256x32"
model = ["build/repair/tree/tb/models/fakeram7_256x32.sv"]
lib = { slow = "build/spare/build/views/sram/fakeram7_256x32_ss.lib", typical = "build/spare/build/views/sram/fakeram7_256x32_tt.lib", fast = "build/spare/build/views/sram/fakeram7_256x32_ff.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["build/repair/tree/rtl/models/fakeram7_128x64.sv"]
lib = { slow = "build/spare/build/views/sram/fakeram7_128x64_ss.lib", typical = "build/spare/build/views/sram/fakeram7_128x64_tt.lib", fast = "build/spare/build/views/sram/fakeram7_128x64_ff.lib" }

# the grade's hardened lane partition as built, placed four times
[[macro]]
name = "lane_receiver"
lef = "grade/views/lane_receiver.lef"
gds = "build/grade/build/lane_receiver/final.gds"
lib = { slow = "grade/views/lane_receiver_ss.lib", typical = "grade/views/lane_receiver_tt.lib", fast = "grade/views/lane_receiver_ff.lib" }

# the grade's committed lane views, which this level reads, against the ones make grade-views writes
[[rebuilt]]
committed = "grade/views/lane_receiver.lef"
built = "build/grade/build/lane_receiver/views/lane_receiver.lef"

[[rebuilt]]
committed = "grade/views/lane_receiver_*.lib"
built = "build/grade/build/lane_receiver/views/lane_receiver_*.lib"

# reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released by the two-stage reset synchronizer in the top"

[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
reason = "asynchronous lane resets, which pass straight to the lane partitions; each is released by the partition's own reset synchronizer, which the partition's crossings check verifies"

# alignment state into the lane partitions
[[crossing]]
scheme = "other"
from = ["u_deskew.aligned"]
to = ["u_lane*.aligned"]
reason = "the alignment state, a level, enters each lane partition's two-flop synchronizer, which the partition's crossings check verifies"

# reserved bits of the configuration words
[[allow]]
what = "constant_output"
names = ["cfg_out_data[24]", "cfg_out_data[25]", "cfg_out_data[26]"]
reason = "bits 26 to 24 of every response word are 0 by the interface specification"

[[allow]]
what = "unread_input"
names = ["cfg_in_data[21]", "cfg_in_data[22]", "cfg_in_data[23]", "cfg_in_data[27]"]
reason = "no command uses bits 23 to 21 or bit 27 of the command word, which the interface specification says are ignored"

# scan is stitched into the placed database
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after the first placement"

# filtered-error memory checker, bound to the memory macro, on the runs that fill it
[[extra_bench]]
top = "error_memory_tb"
files = ["build/repair/tree/tb/lane_source.sv", "build/repair/tree/tb/kolding_cal_tb.sv", "build/repair/tree/tests/error_memory/error_memory_tb.sv"]
plusargs = ["+test=workload +cases=build/repair/tree/tests/cases +lane_period_ns=1.666", "+test=swaps +cases=build/repair/tree/tests/cases +lane_period_ns=1.666"]
