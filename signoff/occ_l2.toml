include = ["signoff/occ_l2.limits.toml", "signoff/occ_common.toml", "signoff/occ_macros.toml"]
design = "designs/occ_l2.json"

[files]
synth = "build/occ_l2/synth/occ.v"
def = "build/occ_l2/final.def"
gds = "build/occ_l2/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/occ_l2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_l2_shift.sdc"]
