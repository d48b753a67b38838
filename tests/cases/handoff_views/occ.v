/* Written by tests/cases/handoff_views/make_cases.py. */
module occ (clk_core, clk_reg, m_axis_tready, rst_core_n, s_axis_tready, m_axis_tvalid, reg_ack);
 input clk_core;
 input clk_reg;
 input m_axis_tready;
 input rst_core_n;
 output s_axis_tready;
 output m_axis_tvalid;
 output reg_ack;
endmodule
