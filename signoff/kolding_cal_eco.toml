# Kolding-CAL top level, release 1.1 ECO
include = "signoff/kolding_cal.limits.toml"
design = "eco/design.json"

# The patched netlist stands for the synthesized design, so equiv compares the patched layout with it
[files]
synth = "build/kolding_cal_eco/synth.v"
def = "build/kolding_cal_eco/final.def"
gds = "build/kolding_cal_eco/final.gds"

# Release 1.0's routed top is the start
# The ECO removes the gates that drove the D inputs of the square regressor and the square shift
# in release 1.0, and adds no register.
[frozen]
start = "build/kolding_cal/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_084538_", "_084656_", "_084929_", "_086019_", "_087694_", "_087933_",
  "_088156_", "_089092_", "_090437_", "_091113_", "_091379_", "_091543_",
  "_092773_", "_092774_", "_092775_", "_092776_", "_092777_", "_092778_",
  "_092825_", "_093467_", "_093675_", "_093796_", "_094211_", "_117247_",
  "_125588_", "_130296_", "_130297_", "_130298_", "_130299_", "_130300_",
  "_137770_", "_137771_", "_137773_", "_137774_", "_137775_", "_137776_",
  "_137777_", "_137778_", "_137781_", "_137782_", "_139367_", "_139368_",
  "_139369_", "_139370_", "_139391_", "_139392_", "_139393_", "_139394_",
  "_139395_", "_139396_", "_139397_",
]
reason = "the gates that drove square_operand and square_shift in release 1.0, which the patched logic replaces"

# The ECO's own targets
# The patched netlist's fan-in cones of the two changed registers hold 196 cells, and release
# 1.0's held 51, all of which the ECO removes. Repair may add a few cells. The router redraws the
# 215 new nets, the nets of the cones' leaves and of the removed gates, and neighbours that it
# moves, 407 in all in the first ECO run; the bound leaves a tenth more.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 51

[[goal]]
figure = "nets_rerouted"
max = 450

[[mode]]
name = "func"
sdc = ["constraints/kolding_cal.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kolding_cal.shift.sdc"]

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
model = ["rtl/models/fakeram_256x64.sv"]
lib = { slow = "build/views/sram/fakeram_256x64_ss.lib", typical = "build/views/sram/fakeram_256x64_tt.lib", fast = "build/views/sram/fakeram_256x64_ff.lib" }

# the filtered-error memory takes the bench's model, which checks the order of its writes
[[macro]]
name = "fakeram7_256x32"
model = ["build/kolding_cal_eco/tree/tb/models/fakeram7_256x32.sv"]
lib = { slow = "build/views/sram/fakeram7_256x32_ss.lib", typical = "build/views/sram/fakeram7_256x32_tt.lib", fast = "build/views/sram/fakeram7_256x32_ff.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]
lib = { slow = "build/views/sram/fakeram7_128x64_ss.lib", typical = "build/views/sram/fakeram7_128x64_tt.lib", fast = "build/views/sram/fakeram7_128x64_ff.lib" }

# hardened lane partition, placed four times
[[macro]]
name = "lane_receiver"
lef = "views/lane_receiver.lef"
gds = "build/lane_receiver/final.gds"
lib = { slow = "views/lane_receiver_ss.lib", typical = "views/lane_receiver_tt.lib", fast = "views/lane_receiver_ff.lib" }

# committed lane views, which this level reads, against the ones just written by make views
[[rebuilt]]
committed = "views/lane_receiver.lef"
built = "build/lane_receiver/views/lane_receiver.lef"

[[rebuilt]]
committed = "views/lane_receiver_*.lib"
built = "build/lane_receiver/views/lane_receiver_*.lib"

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
files = ["build/kolding_cal_eco/tree/tb/lane_source.sv", "build/kolding_cal_eco/tree/tb/kolding_cal_tb.sv", "build/kolding_cal_eco/tree/tests/error_memory/error_memory_tb.sv"]
plusargs = ["+test=workload +cases=build/kolding_cal_eco/tree/tests/cases +lane_period_ns=2.0", "+test=swaps +cases=build/kolding_cal_eco/tree/tests/cases +lane_period_ns=2.0"]
