include = ["signoff/occ_1200.limits.toml", "signoff/occ_common.toml", "signoff/occ_macros.toml"]
design = "designs/occ_eco_1200.json"

[files]
synth = "build/eco_1200/synth/occ.v"
def = "build/eco_1200/final.def"
gds = "build/eco_1200/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/occ_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_1200_shift.sdc"]

# ECO
[frozen]
start = "build/occ_1200/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["*_node._45__*", "*.relax_lane.tie_labels*", "regs.tie_previous*"]
reason = "the tie cells that held the 192 compare-select carry-in pins low lose their only load and are removed, and the 59 new flops join existing clock leaves with no clock cell added or moved"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 500
