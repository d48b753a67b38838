// Simulation model of the 64x64 one-read one-write register-file macro.
module fakeregfile_64x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] words [0:63];

  // Read data holds between reads.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= words[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      words[waddr_in] <= (wdata_in & wmask_in) | (words[waddr_in] & ~wmask_in);
  end

endmodule
