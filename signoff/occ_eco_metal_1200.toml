include = ["signoff/occ_1200.limits.toml", "signoff/occ_common.toml", "signoff/occ_macros.toml"]
design = "designs/occ_eco_metal_1200.json"

[files]
synth = "build/eco_metal_1200/synth/occ.v"
def = "build/eco_metal_1200/final.def"
gds = "build/eco_metal_1200/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/occ_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_1200_shift.sdc"]

# METAL-ONLY CHANGE
[frozen]
start = "build/eco_1200/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "TILE_DROPPED is made of spare cells already in the layout, whose tie connections give way to the change's nets, routed on M2 to M4 with every other net held; the branches from the ingest's beat_valid and beat_tuser registers to their NOR2 spare run along the previous-row register file's pin edge, where M2 to M4 are crowded with its pin wiring, and pass it on M5 to M7 by via stacks, and a branch of the tie-break's core reset term joins that net's own M5 wire by one more V4 via"
