include = "signoff/lbm_tile.limits.toml"
design = "designs/lbm_tile.json"

[files]
synth = "build/lbm_tile/1_synth.v"
def = "build/lbm_tile/final.def"
gds = "build/lbm_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lbm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbm_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after the first global placement"

# The tile's port budgets come from the top's floorplan: each data port is
# launched or captured by a register in the top's transport strip, and the top
# keeps 60% of the period for that register and its wire. The clock gate's
# inputs get 40%, because the gate sits at the root of the tile's tree.
[[timing.port]]
name = "clk_en"
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_en"
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
