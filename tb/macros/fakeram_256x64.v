// Simulation model of the 256x64 single-port SRAM macro.
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] words [0:255];

  // Read returns the word as it was before a write in the same cycle; the output holds between reads.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
      if (we_in)
        words[addr_in] <= wd_in;
    end
  end

endmodule
