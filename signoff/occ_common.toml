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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["regs.port.request", "regs.acknowledge_core"]
gated_by = ["reg_reset_n", "reg_reset_core_n"]
reason = "the register port's four-phase request and acknowledge, each through a two-flop synchronizer cleared by the register-port reset"

[[crossing]]
scheme = "qualified"
from = ["regs.port.request_write", "regs.port.request_word", "regs.port.request_data", "regs.read_hold"]
reason = "the held write flag, word address and write data, and the held read data, are read only behind the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous reset ports, each reaching only the first stage of its reset synchronizers"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "s_axis_tdata[76]", "s_axis_tdata[77]", "s_axis_tdata[78]", "s_axis_tdata[79]", "s_axis_tdata[80]", "s_axis_tdata[81]", "s_axis_tdata[82]", "s_axis_tdata[83]", "s_axis_tdata[84]", "s_axis_tdata[85]", "s_axis_tdata[86]", "s_axis_tdata[87]", "s_axis_tdata[88]", "s_axis_tdata[89]", "s_axis_tdata[90]", "s_axis_tdata[91]", "s_axis_tdata[92]", "s_axis_tdata[93]", "s_axis_tdata[94]", "s_axis_tdata[95]", "s_axis_tdata[96]", "s_axis_tdata[97]", "s_axis_tdata[98]", "s_axis_tdata[99]", "s_axis_tdata[100]", "s_axis_tdata[101]", "s_axis_tdata[102]", "s_axis_tdata[103]", "s_axis_tdata[104]", "s_axis_tdata[105]", "s_axis_tdata[106]", "s_axis_tdata[107]", "s_axis_tdata[108]", "s_axis_tdata[109]", "s_axis_tdata[110]", "s_axis_tdata[111]", "s_axis_tdata[112]", "s_axis_tdata[113]", "s_axis_tdata[114]", "s_axis_tdata[115]", "s_axis_tdata[116]", "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]", "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "the register port addresses 32-bit words, so the byte offset is ignored, and beat bits 127 to 76 carry nothing"

