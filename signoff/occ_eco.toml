include = ["signoff/occ.limits.toml", "signoff/occ_common.toml", "signoff/occ_macros.toml"]
design = "designs/occ_eco.json"

[files]
synth = "build/eco/synth/occ.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/occ_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/occ_shift.sdc"]

# ECO
[frozen]
start = "build/occ/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["*_node._42__*", "*.relax_lane.tie_labels*", "regs.tie_previous*"]
reason = "the tie cells that held the 192 compare-select carry-in pins low lose their only load and are removed, and the 59 new flops join existing clock leaves with no clock cell added or moved"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized"
max = 500
