# Lane partition
include = "signoff/lane_receiver.limits.toml"
design = "designs/lane_receiver.json"

[files]
synth = "build/lane_receiver/synth.v"
def = "build/lane_receiver/final.def"
gds = "build/lane_receiver/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_receiver.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_receiver.shift.sdc"]

# lane-side inputs, timed from the lane clock at its pin
[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.2, 0.9]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lane_marker"
modes = ["func"]
input_ns = [0.2, 0.9]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# core-side ports, budgeted against the top's registers
[[timing.port]]
name = "align_*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "aligned"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "read_*"
modes = ["func"]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# drivers and loads of every other port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# lane reset
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "asynchronous lane reset, released by the partition's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["lane_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_*", "scan_out_*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after the first placement"
