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

# In the shift mode the tester drives and samples every port with 40% of the
# 5 ns period outside the block, the stream ports' share in the functional
# mode. The reset ports are bounded by set_max_delay alone.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
