include = "signoff/npe_top.limits.toml"
design = "designs/npe_top.json"

[files]
synth = "build/npe_top/synth.v"
def = "build/npe_top/final.def"
gds = "build/npe_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/npe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npe_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "npe_tile"
lef = "build/npe_tile/views/npe_tile.lef"
gds = "build/npe_tile/final.gds"
lib = { slow = "build/npe_tile/views/npe_tile_ss.lib", typical = "build/npe_tile/views/npe_tile_tt.lib", fast = "build/npe_tile/views/npe_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after global placement"

[[coverage.exclude]]
module = "npe_rotate_sum"
text = ["if (rounded[SUM_W-FRACTION-1:ENTRY_W-1]"]
reason = "sat24 of a rotated entry or passed input never acts: with 12-bit noise and k at most 10 every entry and passed input stays below 2^22 (Word widths in the specification); the model's worst full-scale sequences peak at 4,193,529"

[[coverage.exclude]]
module = "npe_scheduler"
text = ["if (read_valid && stage_valid[stage]"]
reason = "read_conflict feeds only the interlock assertion and is set only if the same-pattern interlock fails, which no input can make happen"

# supply feed points: a staggered 43.2 um grid on each rail's M9 straps, standing in for the SoC's
# bumps over the block; the tiles load the grid at their own workload power
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [["M9", 9.36, 21.6], ["M9", 9.36, 64.8], ["M9", 9.36, 108.0], ["M9", 9.36, 151.2], ["M9", 9.36, 194.4], ["M9", 9.36, 237.6], ["M9", 9.36, 280.8], ["M9", 9.36, 324.0], ["M9", 52.56, 21.6], ["M9", 52.56, 64.8], ["M9", 52.56, 108.0], ["M9", 52.56, 151.2], ["M9", 52.56, 194.4], ["M9", 52.56, 237.6], ["M9", 52.56, 280.8], ["M9", 52.56, 324.0], ["M9", 95.76, 21.6], ["M9", 95.76, 64.8], ["M9", 95.76, 108.0], ["M9", 95.76, 151.2], ["M9", 95.76, 194.4], ["M9", 95.76, 237.6], ["M9", 95.76, 280.8], ["M9", 95.76, 324.0], ["M9", 138.96, 21.6], ["M9", 138.96, 64.8], ["M9", 138.96, 108.0], ["M9", 138.96, 151.2], ["M9", 138.96, 194.4], ["M9", 138.96, 237.6], ["M9", 138.96, 280.8], ["M9", 138.96, 324.0], ["M9", 182.16, 21.6], ["M9", 182.16, 64.8], ["M9", 182.16, 108.0], ["M9", 182.16, 151.2], ["M9", 182.16, 194.4], ["M9", 182.16, 237.6], ["M9", 182.16, 280.8], ["M9", 182.16, 324.0], ["M9", 225.36, 21.6], ["M9", 225.36, 64.8], ["M9", 225.36, 108.0], ["M9", 225.36, 151.2], ["M9", 225.36, 194.4], ["M9", 225.36, 237.6], ["M9", 225.36, 280.8], ["M9", 225.36, 324.0], ["M9", 268.56, 21.6], ["M9", 268.56, 64.8], ["M9", 268.56, 108.0], ["M9", 268.56, 151.2], ["M9", 268.56, 194.4], ["M9", 268.56, 237.6], ["M9", 268.56, 280.8], ["M9", 268.56, 324.0], ["M9", 311.76, 21.6], ["M9", 311.76, 64.8], ["M9", 311.76, 108.0], ["M9", 311.76, 151.2], ["M9", 311.76, 194.4], ["M9", 311.76, 237.6], ["M9", 311.76, 280.8], ["M9", 311.76, 324.0], ["M9", 354.96, 21.6], ["M9", 354.96, 64.8], ["M9", 354.96, 108.0], ["M9", 354.96, 151.2], ["M9", 354.96, 194.4], ["M9", 354.96, 237.6], ["M9", 354.96, 280.8], ["M9", 354.96, 324.0], ["M9", 398.16, 21.6], ["M9", 398.16, 64.8], ["M9", 398.16, 108.0], ["M9", 398.16, 151.2], ["M9", 398.16, 194.4], ["M9", 398.16, 237.6], ["M9", 398.16, 280.8], ["M9", 398.16, 324.0], ["M9", 441.36, 21.6], ["M9", 441.36, 64.8], ["M9", 441.36, 108.0], ["M9", 441.36, 151.2], ["M9", 441.36, 194.4], ["M9", 441.36, 237.6], ["M9", 441.36, 280.8], ["M9", 441.36, 324.0], ["M9", 484.56, 21.6], ["M9", 484.56, 64.8], ["M9", 484.56, 108.0], ["M9", 484.56, 151.2], ["M9", 484.56, 194.4], ["M9", 484.56, 237.6], ["M9", 484.56, 280.8], ["M9", 484.56, 324.0], ["M9", 527.76, 21.6], ["M9", 527.76, 64.8], ["M9", 527.76, 108.0], ["M9", 527.76, 151.2], ["M9", 527.76, 194.4], ["M9", 527.76, 237.6], ["M9", 527.76, 280.8], ["M9", 527.76, 324.0]]
sources.VSS = [["M9", 27.76, 43.2], ["M9", 27.76, 86.4], ["M9", 27.76, 129.6], ["M9", 27.76, 172.8], ["M9", 27.76, 216.0], ["M9", 27.76, 259.2], ["M9", 27.76, 302.4], ["M9", 70.96, 43.2], ["M9", 70.96, 86.4], ["M9", 70.96, 129.6], ["M9", 70.96, 172.8], ["M9", 70.96, 216.0], ["M9", 70.96, 259.2], ["M9", 70.96, 302.4], ["M9", 114.16, 43.2], ["M9", 114.16, 86.4], ["M9", 114.16, 129.6], ["M9", 114.16, 172.8], ["M9", 114.16, 216.0], ["M9", 114.16, 259.2], ["M9", 114.16, 302.4], ["M9", 157.36, 43.2], ["M9", 157.36, 86.4], ["M9", 157.36, 129.6], ["M9", 157.36, 172.8], ["M9", 157.36, 216.0], ["M9", 157.36, 259.2], ["M9", 157.36, 302.4], ["M9", 200.56, 43.2], ["M9", 200.56, 86.4], ["M9", 200.56, 129.6], ["M9", 200.56, 172.8], ["M9", 200.56, 216.0], ["M9", 200.56, 259.2], ["M9", 200.56, 302.4], ["M9", 243.76, 43.2], ["M9", 243.76, 86.4], ["M9", 243.76, 129.6], ["M9", 243.76, 172.8], ["M9", 243.76, 216.0], ["M9", 243.76, 259.2], ["M9", 243.76, 302.4], ["M9", 286.96, 43.2], ["M9", 286.96, 86.4], ["M9", 286.96, 129.6], ["M9", 286.96, 172.8], ["M9", 286.96, 216.0], ["M9", 286.96, 259.2], ["M9", 286.96, 302.4], ["M9", 330.16, 43.2], ["M9", 330.16, 86.4], ["M9", 330.16, 129.6], ["M9", 330.16, 172.8], ["M9", 330.16, 216.0], ["M9", 330.16, 259.2], ["M9", 330.16, 302.4], ["M9", 373.36, 43.2], ["M9", 373.36, 86.4], ["M9", 373.36, 129.6], ["M9", 373.36, 172.8], ["M9", 373.36, 216.0], ["M9", 373.36, 259.2], ["M9", 373.36, 302.4], ["M9", 416.56, 43.2], ["M9", 416.56, 86.4], ["M9", 416.56, 129.6], ["M9", 416.56, 172.8], ["M9", 416.56, 216.0], ["M9", 416.56, 259.2], ["M9", 416.56, 302.4], ["M9", 459.76, 43.2], ["M9", 459.76, 86.4], ["M9", 459.76, 129.6], ["M9", 459.76, 172.8], ["M9", 459.76, 216.0], ["M9", 459.76, 259.2], ["M9", 459.76, 302.4], ["M9", 502.96, 43.2], ["M9", 502.96, 86.4], ["M9", 502.96, 129.6], ["M9", 502.96, 172.8], ["M9", 502.96, 216.0], ["M9", 502.96, 259.2], ["M9", 502.96, 302.4]]

# clock-domain crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_sender.request", "u_ring.u_status_sender.request"]
stages = 3
reason = "request toggles of the configuration and status handshakes; the third flop holds off the compare until the sender's reset state has also arrived"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_receiver.last_seen", "u_ring.u_status_receiver.last_seen"]
reason = "acknowledge toggles of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_sender.data_held", "u_ring.u_status_sender.data_held"]
reason = "configuration and status bundles, held by the sender until acknowledged and captured through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset_sync.sync_stage1"]
reason = "main reset pin into the first stage of its two-flop reset synchronizer, the only flop that samples the pin"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.sync_stage1"]
reason = "ring reset pin into the first stage of its two-flop reset synchronizer, the only flop that samples the pin"

[[crossing]]
scheme = "reset"
from = ["u_main_reset_sync.sync_stage2", "u_ring_reset_sync.sync_stage2"]
reason = "each domain's synchronized reset state, followed by a synchronizer in the other domain so that its receiver can realign"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan inputs run straight to the tiles' chains, which functional mode does not read (scan_en held 0)"

[[allow]]
what = "constant_output"
names = ["det_tap_pattern[4]"]
reason = "bit 4 of a lane's pattern is the tile row while the lane carries an update and 0 while it is idle, so lane 0's (the bottom row) is 0 in every cycle; the interface keeps the full 5-bit pattern on both lanes"
