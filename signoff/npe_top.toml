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
