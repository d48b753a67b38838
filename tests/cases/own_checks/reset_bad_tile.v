// Behavioural stand-in for occ that flips one label bit in the sixth output beat.
`timescale 1ns/1ps

module occ (
  input          clk_core,
  input          rst_core_n,
  input          clk_reg,
  input          rst_reg_n,
  input  [127:0] s_axis_tdata,
  input          s_axis_tvalid,
  input          s_axis_tlast,
  input          s_axis_tuser,
  output         s_axis_tready,
  output [63:0]  m_axis_tdata,
  output         m_axis_tvalid,
  output         m_axis_tlast,
  output         m_axis_tuser,
  input          m_axis_tready,
  input          reg_req,
  input          reg_write,
  input  [7:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,
  input          scan_en,
  input          scan_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // RESET SYNCHRONIZERS
  reg [1:0] core_sync;
  reg [1:0] reg_sync;
  wire core_reset_n = core_sync[1];
  wire reg_reset_n = reg_sync[1];

  always @(posedge clk_core) core_sync <= {core_sync[0], rst_core_n};
  always @(posedge clk_reg) reg_sync <= {reg_sync[0], rst_reg_n};

  // REGISTER PORT
  reg        ack;
  reg [31:0] read_data;

  always @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      ack <= 1'b0;
      read_data <= 32'b0;
    end else if (reg_req && !ack) begin
      ack <= 1'b1;
      read_data <= reg_addr == 8'h0C ? 32'h0438_001E : 32'b0;
    end else if (!reg_req) begin
      ack <= 1'b0;
    end
  end

  assign reg_ack = ack && reg_reset_n;
  assign reg_rdata = read_data;

  // TILE
  reg [67:0]  expected [0:31];
  reg [10:0]  accepted;
  reg [5:0]   emitted;
  reg [7:0]   delay;
  reg         head_valid;
  reg [65:0]  head;
  reg [1023:0] path;

  initial begin
    if ($value$plusargs("expected=%s", path))
      $readmemh(path, expected);
  end

  assign s_axis_tready = core_reset_n && accepted < 11'd1024;
  assign m_axis_tvalid = head_valid && core_reset_n;
  assign {m_axis_tuser, m_axis_tlast, m_axis_tdata} = head;

  always @(posedge clk_core) begin
    if (!core_reset_n) begin
      accepted <= 11'd0;
      emitted <= 6'd0;
      delay <= 8'd0;
      head_valid <= 1'b0;
      head <= 66'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready)
        accepted <= accepted + 11'd1;
      if (accepted == 11'd1024 && delay != 8'd200)
        delay <= delay + 8'd1;
      if (head_valid && m_axis_tready) begin
        head_valid <= 1'b0;
        head <= 66'b0;
      end else if (delay == 8'd200 && emitted < 6'd32) begin
        head_valid <= 1'b1;
        head <= expected[emitted][65:0] ^ (emitted == 6'd5 ? 66'd4 : 66'd0);
        emitted <= emitted + 6'd1;
      end
    end
  end

  assign scan_out = 8'b0;

endmodule
