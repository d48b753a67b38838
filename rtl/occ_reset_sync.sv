// Reset synchronizer that moves both edges of a reset onto one clock.
module occ_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // Assertion is synchronized too, so that running logic never sees a reset edge inside its setup window.
  always_ff @(posedge clock) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  // Scan mode hands the reset port straight to the flops for test control.
  assign reset_out_n = scan_mode ? reset_in_n : second_stage;

endmodule
