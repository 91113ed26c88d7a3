include = "signoff/lbm_top.limits.toml"
design = "designs/lbm_top.json"

[files]
synth = "build/lbm_top/1_synth.v"
def = "build/lbm_top/final.def"
gds = "build/lbm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbm_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "lbm_tile"
lef = "build/lbm_tile/abstract/lbm_tile.lef"
gds = "build/lbm_tile/final.gds"
lib = { slow = "build/lbm_tile/abstract/lbm_tile_SS.lib", typical = "build/lbm_tile/abstract/lbm_tile_TT.lib", fast = "build/lbm_tile/abstract/lbm_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flip-flops are swapped in after the floorplan and chained after the first global placement"
