include = "signoff/npe_tile.limits.toml"
design = "designs/npe_tile.json"

[files]
synth = "build/npe_tile/synth.v"
def = "build/npe_tile/final.def"
gds = "build/npe_tile/final.gds"

# tile ports, registered on both sides: 40% of the period for inputs, 30% for outputs
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift, half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/npe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npe_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after global placement"

[[coverage.exclude]]
module = "npe_scheduler"
text = ["if (read_valid && stage_valid[stage]"]
reason = "read_conflict feeds only the interlock assertion and is set only if the same-pattern interlock fails, which no input can make happen"

# power from the tile's own workload, over its steady part at one vector every four cycles
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
