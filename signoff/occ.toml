include = "signoff/occ.limits.toml"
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

# SCAN PORT BUDGETS
# The specification gives no budget for the scan ports. Chains 0 to 6 take the ingest budget on clk_core,
# and chain 7 the register-port budget on clk_reg, in the constraints.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"
