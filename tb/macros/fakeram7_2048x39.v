// Simulation model of the 2048x39 single-port SRAM macro.
module fakeram7_2048x39 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [10:0] addr_in,
  input      [38:0] wd_in,
  output reg [38:0] rd_out
);

  reg [38:0] words [0:2047];

  // Read returns the word as it was before a write in the same cycle; the output holds between reads.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
      if (we_in)
        words[addr_in] <= wd_in;
    end
  end

endmodule
