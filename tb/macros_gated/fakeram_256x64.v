`timescale 1ns/1ps

// Simulation model of the 256x64 single-port SRAM macro behind a clock gate.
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

  // ACCESS ORDER CHECK
  // Every write must be at address 0 or one above the previous write, and after a read the next
  // write must be at address 0. Unknown values pass.
  // A testbench may run the block from its random start state for up to 200 core cycles before the
  // first core reset has ended, so accesses are judged from the 256th core clock edge on. That
  // instant is taken from the time and +period_ns (1.0 ns if absent), because this clock ticks only
  // on accesses and 256 of its edges would pass over the first load of the bank.
  // +no_cost_bank_check turns the check off for simulations that never reset.
  reg       check_on = 1'b1;
  real      core_period_ns = 1.0;
  real      period_argument;
  reg       load_open = 1'b0;
  reg [7:0] last_address = 8'd0;

  wire read = ce_in === 1'b1 && we_in === 1'b0;
  wire write = ce_in === 1'b1 && we_in === 1'b1;

  initial begin
    if ($test$plusargs("no_cost_bank_check"))
      check_on = 1'b0;
    if ($value$plusargs("period_ns=%f", period_argument))
      core_period_ns = period_argument;
  end

  always @(posedge clk) begin
    if (read)
      load_open <= 1'b0;

    if (write) begin
      if (check_on && $realtime >= 256.0 * core_period_ns) begin
        if (addr_in != 8'd0 && !load_open)
          $error("%m: write at address %0d after a read, where a load must start at address 0", addr_in);
        else if (addr_in != 8'd0 && addr_in != last_address + 8'd1)
          $error("%m: write at address %0d after address %0d, out of load order", addr_in, last_address);
      end
      load_open <= 1'b1;
      last_address <= addr_in;
    end
  end

endmodule
