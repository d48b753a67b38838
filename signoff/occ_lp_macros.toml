# MACROS
# The bank clocks are gated, so the bank model arms its order check by time
# rather than by its own clock edges.
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros_gated/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]
