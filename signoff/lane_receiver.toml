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
modes = ["func", "shift"]
input_ns = [0.2, 0.9]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lane_marker"
modes = ["func", "shift"]
input_ns = [0.2, 0.9]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# core-side inputs, from registers of the top
[[timing.port]]
name = "core_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "align_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "aligned"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# core-side outputs, from registers of the partition
[[timing.port]]
name = "lane_hold"
modes = ["func", "shift"]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "read_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "overflow"
modes = ["func", "shift"]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "underflow"
modes = ["func", "shift"]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lane_in_reset"
modes = ["func", "shift"]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan ports
[[timing.port]]
name = "scan_in_*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out_*"
modes = ["func"]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out_*"
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# drivers and loads of every other port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# pointers and status into two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["write_gray*"]
reason = "Gray write pointer to the core, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["read_gray*"]
reason = "Gray read pointer to the lane side, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["overtaken*"]
reason = "overtake flag, a level, to the core as overflow"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_reset.stage2*"]
reason = "lane reset state, a level, to the core as lane_in_reset"

[[crossing]]
scheme = "synchroniser"
from = ["aligned"]
reason = "alignment state of the core, a level, which enables the overtake check"

# buffer entries
[[crossing]]
scheme = "qualified"
from = ["buffer_entry*"]
reason = "an entry is read only once the synchronized write pointer shows it written"

# lane reset
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "asynchronous lane reset, released by the partition's own reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_*", "scan_out_*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after the first placement"

# committed views, which the top reads, against the ones just written by make views
[[rebuilt]]
committed = "views/lane_receiver.lef"
built = "build/lane_receiver/views/lane_receiver.lef"

[[rebuilt]]
committed = "views/lane_receiver_*.lib"
built = "build/lane_receiver/views/lane_receiver_*.lib"
