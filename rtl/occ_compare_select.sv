// Two-input cost comparison for the label argmin trees.
module occ_compare_select #(
  parameter int WIDTH = 13
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  input  logic             carry_in,
  output logic             right_less
);

  // The carry out of left + ~right + carry_in is set when right < left + carry_in. The base ties
  // carry_in low, so a tie keeps the left operand, which always holds the lower label.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = {1'b0, left} + {1'b0, ~right} + {{WIDTH{1'b0}}, carry_in};
  assign right_less = total[WIDTH];

endmodule
