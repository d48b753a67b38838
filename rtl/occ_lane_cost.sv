// Cost precompute of one lane for all 16 up and left label pairs.
module occ_lane_cost
  import occ_pkg::*;
(
  input  logic                                    clock,
  input  logic [63:0]                             penalty,
  input  logic [LABEL_BITS-1:0]                   right_label,  // bank cycle, old label
  input  logic [W_DOWN_LSB-1:0]                   word,         // stage A, cost word without w_down
  input  logic [LABEL_BITS-1:0]                   down_label,   // stage A, old label
  input  logic [WEIGHT_BITS-1:0]                  down_weight,  // stage B
  output logic [15:0][3:0][COST_BITS-1:0]         cost          // stage E, by {up, left} and own label
);

  localparam int PRODUCT_BITS = WEIGHT_BITS + PENALTY_BITS;

  function automatic logic [PENALTY_BITS-1:0] penalty_of(input logic [1:0] own, input logic [1:0] neighbour);
    return penalty[{own, neighbour, 2'b00} +: PENALTY_BITS];
  endfunction

  // Partial products are gated one weight bit at a time, so that a zero weight gives zero even when
  // the neighbour label is unknown. Rows past the last present row are never loaded.
  function automatic logic [PRODUCT_BITS-1:0] weigh(input logic [WEIGHT_BITS-1:0] weight,
                                                    input logic [PENALTY_BITS-1:0] factor);
    logic [PRODUCT_BITS-1:0] product;
    product = '0;
    for (int position = 0; position < WEIGHT_BITS; position++) begin
      product = product + (weight[position] ? (PRODUCT_BITS'(factor) << position) : '0);
    end
    return product;
  endfunction

  // BANK CYCLE, RIGHT PENALTIES
  // The penalties of the two old neighbour labels are picked a stage ahead of their products, so
  // that each multiply has a stage of its own.
  logic [3:0][PENALTY_BITS-1:0] right_penalty;

  always_ff @(posedge clock) begin
    for (int label = 0; label < 4; label++) begin
      right_penalty[label] <= penalty_of(2'(label), right_label);
    end
  end

  // STAGE A, RIGHT PRODUCTS AND DOWN PENALTIES
  logic [3:0][DATA_BITS-1:0]    data_term;
  logic [3:0][PRODUCT_BITS-1:0] right_term;
  logic [3:0][PENALTY_BITS-1:0] down_penalty;
  logic [WEIGHT_BITS-1:0]       up_weight_a;
  logic [WEIGHT_BITS-1:0]       left_weight_a;

  always_ff @(posedge clock) begin
    for (int label = 0; label < 4; label++) begin
      data_term[label] <= word[DATA_BITS * label +: DATA_BITS];
      right_term[label] <= weigh(word[W_RIGHT_LSB +: WEIGHT_BITS], right_penalty[label]);
      down_penalty[label] <= penalty_of(2'(label), down_label);
    end
    up_weight_a <= word[W_UP_LSB +: WEIGHT_BITS];
    left_weight_a <= word[W_LEFT_LSB +: WEIGHT_BITS];
  end

  // STAGE B, DOWN PRODUCTS
  logic [3:0][DATA_BITS:0]      data_right_sum;
  logic [3:0][PRODUCT_BITS-1:0] down_term;
  logic [WEIGHT_BITS-1:0]       up_weight_b;
  logic [WEIGHT_BITS-1:0]       left_weight_b;

  always_ff @(posedge clock) begin
    for (int label = 0; label < 4; label++) begin
      data_right_sum[label] <= (DATA_BITS + 1)'(data_term[label]) + (DATA_BITS + 1)'(right_term[label]);
      down_term[label] <= weigh(down_weight, down_penalty[label]);
    end
    up_weight_b <= up_weight_a;
    left_weight_b <= left_weight_a;
  end

  // STAGE C, FIXED PART AND UP PRODUCTS
  logic [3:0][COST_BITS-2:0]         partial_cost;
  logic [3:0][3:0][PRODUCT_BITS-1:0] up_term;
  logic [WEIGHT_BITS-1:0]            left_weight_c;

  always_ff @(posedge clock) begin
    for (int label = 0; label < 4; label++) begin
      partial_cost[label] <= (COST_BITS - 1)'(data_right_sum[label]) + (COST_BITS - 1)'(down_term[label]);
      for (int up = 0; up < 4; up++) begin
        up_term[label][up] <= weigh(up_weight_b, penalty_of(2'(label), 2'(up)));
      end
    end
    left_weight_c <= left_weight_b;
  end

  // STAGE D, UP LABEL AND LEFT PRODUCTS
  logic [3:0][3:0][COST_BITS-2:0]    up_cost;
  logic [3:0][3:0][PRODUCT_BITS-1:0] left_term;

  always_ff @(posedge clock) begin
    for (int label = 0; label < 4; label++) begin
      for (int neighbour = 0; neighbour < 4; neighbour++) begin
        up_cost[label][neighbour] <= partial_cost[label] + (COST_BITS - 1)'(up_term[label][neighbour]);
        left_term[label][neighbour] <= weigh(left_weight_c, penalty_of(2'(label), 2'(neighbour)));
      end
    end
  end

  // STAGE E, LEFT LABEL
  always_ff @(posedge clock) begin
    for (int up = 0; up < 4; up++) begin
      for (int left = 0; left < 4; left++) begin
        for (int label = 0; label < 4; label++) begin
          cost[4 * up + left][label] <= COST_BITS'(up_cost[label][up]) + COST_BITS'(left_term[label][left]);
        end
      end
    end
  end

endmodule
