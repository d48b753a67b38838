// Argmin trees of one lane, one per up and left label pair.
module occ_lane_argmin
  import occ_pkg::*;
(
  input  logic                            clock,
  input  logic [15:0][3:0][COST_BITS-1:0] cost,
  output logic [15:0][LABEL_BITS-1:0]     best_label
);

  // NODES
  logic [15:0]                low_less;
  logic [15:0]                high_less;
  logic [15:0]                root_less;
  logic [15:0]                low_right;    // label 1 won the first pair
  logic [15:0]                high_right;   // label 3 won the second pair
  logic [15:0][COST_BITS-1:0] low_cost;
  logic [15:0][COST_BITS-1:0] high_cost;

  for (genvar pair = 0; pair < 16; pair++) begin : trees
    occ_compare_select #(.WIDTH(COST_BITS)) low_node (
      .left      (cost[pair][0]),
      .right     (cost[pair][1]),
      .carry_in  (1'b0),
      .right_less(low_less[pair])
    );

    occ_compare_select #(.WIDTH(COST_BITS)) high_node (
      .left      (cost[pair][2]),
      .right     (cost[pair][3]),
      .carry_in  (1'b0),
      .right_less(high_less[pair])
    );

    occ_compare_select #(.WIDTH(COST_BITS)) root_node (
      .left      (low_cost[pair]),
      .right     (high_cost[pair]),
      .carry_in  (1'b0),
      .right_less(root_less[pair])
    );
  end

  // STAGE F, FIRST LEVEL
  always_ff @(posedge clock) begin
    for (int pair = 0; pair < 16; pair++) begin
      low_right[pair] <= low_less[pair];
      high_right[pair] <= high_less[pair];
      low_cost[pair] <= low_less[pair] ? cost[pair][1] : cost[pair][0];
      high_cost[pair] <= high_less[pair] ? cost[pair][3] : cost[pair][2];
    end
  end

  // STAGE G, ROOT
  always_ff @(posedge clock) begin
    for (int pair = 0; pair < 16; pair++) begin
      best_label[pair] <= root_less[pair] ? {1'b1, high_right[pair]} : {1'b0, low_right[pair]};
    end
  end

endmodule
