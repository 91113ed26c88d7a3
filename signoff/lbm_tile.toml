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
