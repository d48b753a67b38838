// One-read one-write 64x64 register-file macro on a single clock.
module occ_regfile_64x64 (
  input  logic        clock,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_64x64 memory (
    .rclk     (clock),
    .wclk     (clock),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}})
  );

  // The macro leaves a same-cycle read of the written word undefined, so the users never do it.
  always_ff @(posedge clock) begin
    if (read_enable && write_enable)
      assert (read_address != write_address)
        else $error("regfile read and write of word %0d in one cycle", read_address);
  end

endmodule
