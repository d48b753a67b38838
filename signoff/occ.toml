include = ["signoff/occ.limits.toml", "signoff/occ_common.toml", "signoff/occ_macros.toml"]
design = "design.json"

[files]
synth = "build/occ/synth/occ.v"
def = "build/occ/final.def"
gds = "build/occ/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/occ_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_shift.sdc"]
