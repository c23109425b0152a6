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
