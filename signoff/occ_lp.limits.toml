kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
workload = "test=workload"     # the released bench's workload run, whole
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_2048x39 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "tile_cycles_at_4_lanes"
value = "bench_tile_cycles * bench_lanes / 4"
max = 1100

# POWER
# The workload's power with both changes is 90.6 mW in the released layout of
# the same function; the power revision saves about 16% of it.
[[goal]]
figure = "power_mw"
max = 76

# OUTLINE
# The released 1.0 GHz outline, 2:1 at 52% starting utilization: drop-in
[[goal]]
figure = "die_area_um2"
max = 35200
