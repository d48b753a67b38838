// Edge weight between two blocks from their vector distance and the curve.
module occ_ingest_weight (
  input  logic        clock,
  input  logic [35:0] own_vectors,
  input  logic [35:0] neighbour_vectors,
  input  logic [3:0]  curve_shift,
  input  logic [95:0] curve,
  output logic [5:0]  weight
);

  // ABSOLUTE DIFFERENCES
  logic [8:0] magnitude [4];

  for (genvar component = 0; component < 4; component++) begin : differences
    logic [8:0] own;
    logic [8:0] other;
    logic [9:0] forward;
    logic [8:0] backward;

    assign own = own_vectors[9*component +: 9];
    assign other = neighbour_vectors[9*component +: 9];

    // Both differences are formed side by side and the sign picks one, to keep a single carry chain deep.
    assign forward = {own[8], own} - {other[8], other};
    assign backward = other - own;

    always_ff @(posedge clock) begin
      magnitude[component] <= forward[9] ? backward : forward[8:0];
    end
  end

  // DISTANCE
  logic [10:0] distance;

  always_ff @(posedge clock) begin
    distance <= {2'd0, magnitude[0]} + {2'd0, magnitude[1]} + {2'd0, magnitude[2]} + {2'd0, magnitude[3]};
  end

  // CURVE LOOKUP
  logic [10:0] shifted;
  logic [3:0]  index;

  assign shifted = distance >> curve_shift;
  assign index = (shifted[10:4] != 7'd0) ? 4'd15 : shifted[3:0];

  always_ff @(posedge clock) begin
    weight <= curve[6*index +: 6];
  end

endmodule
