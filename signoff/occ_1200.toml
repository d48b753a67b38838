include = ["signoff/occ_1200.limits.toml", "signoff/occ_common.toml", "signoff/occ_macros.toml"]
design = "designs/occ_1200.json"

[files]
synth = "build/occ_1200/synth/occ.v"
def = "build/occ_1200/final.def"
gds = "build/occ_1200/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/occ_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_1200_shift.sdc"]

# DROP-IN OUTLINE
# The 1.2 GHz grade replaces the released block in the same place of the chip,
# so its die and every pin must equal the released base's.
[frozen]
start = "build/occ/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the speed grade is a drop-in replacement of the released 1.0 GHz block"
