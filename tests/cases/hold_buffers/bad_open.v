module occ (clk_core, reg_wdata, scan_in, m_axis_tvalid);
 input clk_core;
 input [1:0] reg_wdata;
 input [0:0] scan_in;
 output m_axis_tvalid;

 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire q1;
 wire q2;

 AND2x2_ASAP7_75t_R _00002_ (.A(reg_wdata[0]),
    .B(q1),
    .Y(n0));
 BUFx2_ASAP7_75t_R hold1 (.A(n0),
    .Y(n1));
 BUFx2_ASAP7_75t_R hold2 (.A(n1),
    .Y(n2));
 SDFHx1_ASAP7_75t_R \regs.port.request_data[0]$_DFFE_PP_  (.CLK(clk_core),
    .D(n2),
    .SE(1'b0),
    .SI(n3),
    .QN(q1));
 BUFx2_ASAP7_75t_R hold3 (.A(q2),
    .Y(n3));
 SDFHx1_ASAP7_75t_R \lanes[0].relax_lane.row_labels[1]$_DFF_P_  (.CLK(clk_core),
    .D(n4),
    .SE(1'b0),
    .SI(scan_in[0]),
    .QN(q2));
 BUFx2_ASAP7_75t_R hold4 (.A(q1),
    .Y(n5));
 NAND2x1_ASAP7_75t_R _00001_ (.A(n5),
    .B(q2),
    .Y(n4));
 fakeram_256x64 \cost_banks.banks[0].memory.memory  (.clk(clk_core),
    .wd_in({n6,
    q1}));
 BUFx2_ASAP7_75t_R hold5 (.A(q2),
    .Y(n7));
 BUFx2_ASAP7_75t_R hold6 (.A(q1),
    .Y(m_axis_tvalid));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
