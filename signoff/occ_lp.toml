include = ["signoff/occ_lp.limits.toml", "signoff/occ_common.toml", "signoff/occ_lp_macros.toml"]
design = "designs/occ_lp.json"

[files]
synth = "build/occ_lp/synth/occ.v"
def = "build/occ_lp/final.def"
gds = "build/occ_lp/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/occ_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_lp_shift.sdc"]

# DROP-IN OUTLINE
# The power revision replaces the released 1.0 GHz block in the same place of
# the chip, so its die and every pin must equal the released base's.
[frozen]
start = "build/occ/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the power revision is a drop-in replacement of the released 1.0 GHz block"

# FAULTS
# The first row of each bank's first load after the first reset is written and read with its
# pairs of words swapped. The function is kept, so only the gated bank model's order check can
# see it, and the check that counts the gated clock's edges is not armed yet at that point.
[[fault]]
patch = "tests/faults/occ_lp_first_load_order.patch"
build = "make derivative-source LEVEL=occ_lp"
fails = "bench"
