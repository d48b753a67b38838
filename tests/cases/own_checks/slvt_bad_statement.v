module occ (a, y);
 input a;
 output y;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 INVx1_ASAP7_75t_R \lane.invert[0]  (.A(a),
    .Y(n0));
 INVx1_ASAP7_75t_SL \lane.invert[1]  (.A(n0),
    .Y(n1));
 INVx1_ASAP7_75t_L \lane.invert[2]  (.A(n1),
    .Y(n2));
 INVx1_ASAP7_75t_R \lane.invert[3]  (.A(n2),
    .Y(n3));
 INVx1_ASAP7_75t_SL \lane.invert[4]  (.A(n3),
    .Y(n4));
 INVx1_ASAP7_75t_R \lane.invert[5]  (.A(n4),
    .Y(n5));
 INVx1_ASAP7_75t_R \lane.invert[6]  (.A(n5),
    .Y(n6));
 INVx1_ASAP7_75t_L \lane.invert[7]  (.A(n6),
    .Y(n7));
 INVx1_ASAP7_75t_R \lane.invert[8]  (.A(n7),
    .Y(n8));
 BUFx2_ASAP7_75t_R output_buffer (.A(n8), .Y(y));
 fakeregfile_64x64 \label_plane.memory.memory  (.rclk(a), .wclk(a));
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_0 ();
 FILLER_ASAP7_75t_SL FILLER_0_0 ();
 FILLER_ASAP7_75t_SL FILLER_0_1 ();
 FILLER_ASAP7_75t_SL FILLER_0_2 ();
 FILLER_ASAP7_75t_SL FILLER_0_3 ();
 FILLER_ASAP7_75t_SL FILLER_0_4 ();
 FILLER_ASAP7_75t_SL FILLER_0_5 ();
 FILLER_ASAP7_75t_SL FILLER_0_6 ();
 FILLER_ASAP7_75t_SL FILLER_0_7 ();
 FILLER_ASAP7_75t_SL FILLER_0_8 ();
 FILLER_ASAP7_75t_SL FILLER_0_9 ();
 FILLER_ASAP7_75t_SL FILLER_0_10 ();
 FILLER_ASAP7_75t_SL FILLER_0_11 ();
 FILLER_ASAP7_75t_SL FILLER_0_12 ();
 FILLER_ASAP7_75t_SL FILLER_0_13 ();
 FILLER_ASAP7_75t_SL FILLER_0_14 ();
 FILLER_ASAP7_75t_SL FILLER_0_15 ();
 FILLER_ASAP7_75t_SL FILLER_0_16 ();
 FILLER_ASAP7_75t_SL FILLER_0_17 ();
 FILLER_ASAP7_75t_SL FILLER_0_18 ();
 FILLER_ASAP7_75t_SL FILLER_0_19 ();
 DECAPx2_ASAP7_75t_SL DECAP_0_0 ();
 always @(posedge a) y_hold <= y;
endmodule
