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

  // ACCESS ORDER CHECK
  // Every write must be at address 0 or one above the previous write, and after a read the next
  // write must be at address 0. Unknown values pass.
  // The state before the first reset is garbage, so nothing is judged until the bank has been idle
  // for three cycles in a row, which every core reset gives, or has taken writes at addresses 0, 1
  // and 2 in consecutive cycles, which only a load gives. +no_cost_bank_check turns the check off
  // for simulations that never reset.
  reg       check_on = 1'b1;
  reg       armed = 1'b0;
  reg [1:0] idle_cycles = 2'd0;
  reg [1:0] ordered_writes = 2'd0;
  reg       previous_write = 1'b0;
  reg       load_open = 1'b0;
  reg [7:0] last_address = 8'd0;

  wire idle = ce_in === 1'b0;
  wire read = ce_in === 1'b1 && we_in === 1'b0;
  wire write = ce_in === 1'b1 && we_in === 1'b1;

  initial begin
    if ($test$plusargs("no_cost_bank_check"))
      check_on = 1'b0;
  end

  // Arming
  always @(posedge clk) begin
    if (idle) begin
      if (idle_cycles != 2'd3)
        idle_cycles <= idle_cycles + 2'd1;
      if (idle_cycles == 2'd2)
        armed <= 1'b1;
    end else begin
      idle_cycles <= 2'd0;
    end

    if (write && addr_in == 8'd0) begin
      ordered_writes <= 2'd1;
    end else if (write && previous_write && addr_in == last_address + 8'd1) begin
      if (ordered_writes != 2'd3)
        ordered_writes <= ordered_writes + 2'd1;
      if (ordered_writes == 2'd2)
        armed <= 1'b1;
    end else begin
      ordered_writes <= 2'd0;
    end
    previous_write <= write;
  end

  // Load order
  always @(posedge clk) begin
    if (read)
      load_open <= 1'b0;

    if (write) begin
      if (armed && check_on && addr_in != 8'd0 && !load_open)
        $error("%m: write at address %0d after a read, where a load must start at address 0", addr_in);
      else if (armed && check_on && addr_in != 8'd0 && addr_in != last_address + 8'd1)
        $error("%m: write at address %0d after address %0d, out of load order", addr_in, last_address);
      load_open <= 1'b1;
      last_address <= addr_in;
    end
  end

endmodule
