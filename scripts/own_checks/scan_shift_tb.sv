`timescale 1ns/1ps

module scan_shift_tb;

  // CLOCK
  // Both clocks run at the 100 MHz shift rate and in phase, as the shift-mode constraints time them.
  logic clock = 1'b0;
  always #5 clock = ~clock;

  // DEVICE UNDER TEST
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  occ dut (
    .clk_core      (clock),
    .rst_core_n    (1'b1),
    .clk_reg       (clock),
    .rst_reg_n     (1'b1),
    .s_axis_tdata  (128'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .m_axis_tready (1'b1),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'b0),
    .reg_wdata     (32'b0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // The first phase shifts a 16-bit LFSR sequence of its own into each chain, so that its delay and
  // polarity can be found. The second phase shifts random bits, which must come out the same way.
  int cycles;
  int seed;
  logic [15:0] lfsr [8];
  logic [7:0] sample;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("seed=%d", seed)) begin
      $display("BENCH FAIL: +cycles and +seed are required");
      $finish;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < 8; chain++)
      lfsr[chain] = 16'hACE1 ^ (16'h1111 * (chain + 1));

    for (int cycle = 0; cycle < 2 * cycles; cycle++) begin
      @(negedge clock);
      sample = scan_out;
      if (cycle < cycles) begin
        for (int chain = 0; chain < 8; chain++) begin
          lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
          scan_in[chain] = lfsr[chain][0];
        end
      end else begin
        scan_in = 8'($urandom);
      end
      $display("shift %0d %b %b", cycle, scan_in, sample);
    end
    $display("BENCH DONE");
    $finish;
  end

endmodule
