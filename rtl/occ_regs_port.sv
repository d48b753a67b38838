// Register port handshake on the register clock.
module occ_regs_port (
  input  logic        clk_reg,
  input  logic        reg_reset_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Towards the core
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_word,
  output logic [31:0] request_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  logic acknowledge;
  logic acknowledge_held;
  logic start;
  logic finish;

  // ACKNOWLEDGE SYNCHRONIZER
  occ_sync_bit acknowledge_sync (
    .clock   (clk_reg),
    .reset_n (reg_reset_n),
    .data_in (core_acknowledge),
    .data_out(acknowledge)
  );

  // A new request waits until the core has seen the previous one drop.
  assign start = reg_req & ~request & ~acknowledge_held & ~acknowledge;
  assign finish = request & acknowledge;

  // REQUEST
  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // The held request has no reset because the core may still be sampling it when this side enters reset.
  always_ff @(posedge clk_reg) begin
    if (start) begin
      request_write <= reg_write;
      request_word <= reg_addr[7:2];
      request_data <= reg_wdata;
    end
  end

  // READ DATA
  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= core_read_data;
    end
  end

  // ACKNOWLEDGE TO THE MASTER
  always_ff @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      acknowledge_held <= 1'b0;
    end else if (finish) begin
      acknowledge_held <= 1'b1;
    end else if (!reg_req) begin
      acknowledge_held <= 1'b0;
    end
  end

  assign reg_ack = acknowledge_held & reg_reset_n;

endmodule
