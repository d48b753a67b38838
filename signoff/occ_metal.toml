include = ["signoff/occ.limits.toml", "signoff/occ_common.toml", "signoff/occ_macros.toml"]
design = "designs/occ_metal.json"

[files]
synth = "build/metal/synth/occ.v"
def = "build/metal/final.def"
gds = "build/metal/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/occ_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_shift.sdc"]

# METAL-ONLY CHANGE
[frozen]
start = "build/occ/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "TILE_DROPPED is made of spare cells already in the layout, whose tie connections give way to the change's nets, routed on M2 to M4 with every other net held, where a new branch may join a changed net's own wire on M5 by a V4 via"
