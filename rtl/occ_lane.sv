// Relaxation lane that decides one block label per cycle over every LANES-th row of a tile.
module occ_lane
  import occ_pkg::*;
#(
  parameter  int LANES = 4,
  parameter  int LANE = 0,
  localparam int GROUP_BITS = $clog2(TILE_ROWS / LANES)
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   scan_mode,

  // Schedule of this lane
  input  logic                   schedule_valid,
  input  logic [COLUMN_BITS-1:0] schedule_position,
  input  logic [GROUP_BITS-1:0]  schedule_group,
  input  logic                   schedule_group_real,
  input  logic                   schedule_next_real,
  input  logic                   schedule_previous_real,

  // Relaxing tile
  input  logic                   relax_buffer,
  input  logic [63:0]            relax_penalty,

  // Cost banks
  output logic                   bank_read_valid,
  output logic [ROW_BITS-1:0]    bank_read_row,
  output logic [COLUMN_BITS-1:0] bank_read_column,

  // Label plane
  output logic                   plane_read_valid,
  output logic [5:0]             plane_read_address,
  input  logic [WORD_BITS-1:0]   plane_read_data,
  output logic                   plane_write_valid,
  output logic [5:0]             plane_write_address,
  output logic [WORD_BITS-1:0]   plane_write_data,

  // Neighbour lanes
  input  logic [LABEL_BITS-1:0]  up_label_in,     // lane 0 takes the last lane's label
  output logic [LABEL_BITS-1:0]  label_out,
  output logic [LABEL_BITS-1:0]  down_label_out,

  // Lane 0 uses the above labels, the last lane its own w_down and the others the next lane's
  // inputs and the last present row, so each lane leaves some of these unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROW_BITS-1:0]    relax_last_row,
  input  logic [127:0]           above_labels,
  input  logic [WORD_BITS-1:0]   bank_read_data,
  input  logic [WEIGHT_BITS-1:0] down_weight_in,  // w_up of the block below, from the next lane's word
  input  logic [LABEL_BITS-1:0]  down_label_in    // old label of the block below, from the next lane
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int GROUPS = TILE_ROWS / LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [LANE_BITS-1:0] LANE_INDEX = LANE_BITS'(LANE);
  localparam bit FIRST_LANE = LANE == 0;
  localparam bit LAST_LANE = LANE == LANES - 1;

  // CLOCK GATE
  logic lane_clock;

  occ_clock_gate gate (
    .clock      (clock),
    .enable     (schedule_valid || !reset_n),
    .test_enable(scan_mode),
    .gated_clock(lane_clock)
  );

  // BANK REQUESTS
  // A block's cost word is requested nine cycles before its label is decided, so positions 55 to
  // 63 request the first columns of the next group.
  logic                  request_wraps;
  logic [GROUP_BITS-1:0] request_group;

  assign request_wraps = schedule_position >= 6'd55;
  assign request_group = request_wraps ? schedule_group + 1'b1 : schedule_group;
  assign bank_read_valid = request_wraps ? schedule_next_real : schedule_group_real;
  assign bank_read_row = {request_group, LANE_INDEX};
  assign bank_read_column = schedule_position + 6'd9;

  // ROW REGISTER
  // At position x, slot i holds column x + i + 1 (mod 64) of the lane's row. Slot 62 is the label
  // register, slot 8 the right neighbour in the bank cycle and slot 7 the down tap for the
  // previous lane. The block's own old label is in slot 8 in the cycle of its bank request. No lane
  // takes down labels from lane 0, so its register ends at slot 8.
  localparam int BOTTOM_SLOT = FIRST_LANE ? 8 : 7;

  logic [62:BOTTOM_SLOT][LABEL_BITS-1:0] row_labels;
  logic [LABEL_BITS-1:0]                 label_next;
  logic                                  row_load;

  always_ff @(posedge lane_clock) begin
    for (int slot = BOTTOM_SLOT; slot < 62; slot++) begin
      row_labels[slot] <= row_labels[slot + 1];
    end
    if (row_load) begin
      for (int column = 0; column < HALF_COLUMNS; column++) begin
        row_labels[8 + column] <= plane_read_data[2 * column +: 2];
      end
    end
    row_labels[62] <= label_next;
  end

  assign label_out = row_labels[62];
  assign down_label_out = FIRST_LANE ? '0 : row_labels[BOTTOM_SLOT];

  // LABEL PLANE WRITES
  // A half row goes back once its last label is decided. Columns 0 to 31 go at position 32 and
  // columns 32 to 63 of the previous group's row at position 0, both from slots 31 to 62.
  logic                  write_lower;
  logic                  write_upper;
  logic [GROUP_BITS-1:0] write_group;

  assign write_lower = schedule_position == 6'd32 && schedule_group_real;
  assign write_upper = schedule_position == 6'd0 && schedule_previous_real;
  assign write_group = write_lower ? schedule_group : schedule_group - 1'b1;
  assign plane_write_valid = write_lower || write_upper;
  assign plane_write_address = {relax_buffer, write_group, LANE_INDEX, write_upper};

  always_comb begin
    for (int column = 0; column < HALF_COLUMNS; column++) begin
      plane_write_data[2 * column +: 2] = row_labels[31 + column];
    end
  end

  // LABEL PLANE READS
  // Columns 32 to 63 of this group's row are read at position 21 and columns 0 to 31 of the next
  // group's row at 53. Both land in slots 8 to 39 two cycles later, just before their first use.
  logic                  read_row_upper;
  logic                  read_row_lower;
  logic [GROUP_BITS-1:0] read_group;
  logic                  row_read;
  logic [5:0]            row_read_address;

  assign read_row_upper = schedule_position == 6'd21 && schedule_group_real;
  assign read_row_lower = schedule_position == 6'd53 && schedule_next_real;
  assign read_group = schedule_position[5] ? schedule_group + 1'b1 : schedule_group;
  assign row_read = read_row_upper || read_row_lower;
  assign row_read_address = {relax_buffer, read_group, LANE_INDEX, !schedule_position[5]};

  always_ff @(posedge lane_clock) begin
    row_load <= row_read;
  end

  // DOWN NEIGHBOURS
  // The old label of the block below is needed at stage A and its weight at stage B.
  logic [WEIGHT_BITS-1:0] down_weight;
  logic [LABEL_BITS-1:0]  down_label;

  if (LAST_LANE) begin : down_row
    // The row below belongs to lane 0's next group, so the last lane keeps its own copy of that
    // row's old labels. It is read one cycle after each row read and lands in slots 7 to 38, and
    // slot 6 is the tap for stage A.
    logic [38:6][LABEL_BITS-1:0] down_labels;
    logic                        down_read;
    logic                        down_load;
    logic [WEIGHT_BITS-1:0]      own_down_weight;

    assign down_read = (schedule_position == 6'd22 && schedule_group_real)
                    || (schedule_position == 6'd54 && schedule_next_real);

    always_ff @(posedge lane_clock) begin
      down_load <= down_read;
      for (int slot = 6; slot < 38; slot++) begin
        down_labels[slot] <= down_labels[slot + 1];
      end
      if (down_load) begin
        for (int column = 0; column < HALF_COLUMNS - 1; column++) begin
          down_labels[7 + column] <= plane_read_data[2 * column +: 2];
        end
      end
      // The top slot is read only after a load, so it takes the read data every cycle.
      down_labels[38] <= plane_read_data[WORD_BITS-1 -: 2];
      own_down_weight <= bank_read_data[W_DOWN_LSB +: WEIGHT_BITS];
    end

    assign plane_read_valid = row_read || down_read;
    assign plane_read_address = down_read
      ? {relax_buffer, read_group + 1'b1, {LANE_BITS{1'b0}}, !schedule_position[5]}
      : row_read_address;
    assign down_label = down_labels[6];
    // The ingest writes w_down as zero on the last present row.
    assign down_weight = own_down_weight;
  end else begin : down_lane
    // The next lane reads the word of the block below one cycle later, which is stage B here.
    // Its w_up is not loaded on the last present row, so it is dropped there.
    logic [2:0] last_row_delay;

    always_ff @(posedge lane_clock) begin
      last_row_delay <= {last_row_delay[1:0], bank_read_row == relax_last_row};
    end

    assign plane_read_valid = row_read;
    assign plane_read_address = row_read_address;
    assign down_label = down_label_in;
    assign down_weight = last_row_delay[2] ? '0 : down_weight_in;
  end

  // COST PRECOMPUTE
  logic [15:0][3:0][COST_BITS-1:0] cost;
  logic [15:0][LABEL_BITS-1:0]     best_label;

  occ_lane_cost cost_stages (
    .clock      (lane_clock),
    .penalty    (relax_penalty),
    .right_label(row_labels[8]),
    .word       (bank_read_data[W_DOWN_LSB-1:0]),
    .down_label (down_label),
    .down_weight(down_weight),
    .cost       (cost)
  );

  occ_lane_argmin argmin_stages (
    .clock     (lane_clock),
    .cost      (cost),
    .best_label(best_label)
  );

  // UP LABEL
  logic [LABEL_BITS-1:0] up_label;

  if (FIRST_LANE) begin : up_row
    // The last lane's labels come back to lane 0 for the next group after exactly 64 - LANES
    // cycles, including the up label register. Row 0 of every pass takes the above labels.
    localparam int UP_DELAY = 63 - LANES;

    logic [UP_DELAY-1:0][LABEL_BITS-1:0] up_row_labels;
    logic [LABEL_BITS-1:0]               up_label_register;
    logic [COLUMN_BITS-1:0]              next_column;
    logic                                next_in_first_group;

    assign next_column = schedule_position + 6'd1;
    assign next_in_first_group = schedule_position == 6'd63
      ? schedule_group == GROUP_BITS'(GROUPS - 1)
      : schedule_group == '0;

    always_ff @(posedge lane_clock) begin
      up_row_labels[0] <= up_label_in;
      for (int stage = 1; stage < UP_DELAY; stage++) begin
        up_row_labels[stage] <= up_row_labels[stage - 1];
      end
      up_label_register <= next_in_first_group
        ? above_labels[{next_column, 1'b0} +: 2]
        : up_row_labels[UP_DELAY - 1];
    end

    assign up_label = up_label_register;
  end else begin : up_lane
    assign up_label = up_label_in;
  end

  // LABEL DECISION
  // The recurrence is the label register, a 4:1 choice by the left label and a 4:1 choice by the
  // up label, which arrives last. The choices are conditional operators so that an unknown label
  // with a zero weight, where all four choices are equal, still gives a known result in simulation.
  function automatic logic [LABEL_BITS-1:0] choose(input logic [3:0][LABEL_BITS-1:0] choices,
                                                   input logic [LABEL_BITS-1:0] index);
    return index[1] ? (index[0] ? choices[3] : choices[2]) : (index[0] ? choices[1] : choices[0]);
  endfunction

  logic [3:0][LABEL_BITS-1:0] left_chosen;

  always_comb begin
    for (int up = 0; up < 4; up++) begin
      left_chosen[up] = choose(best_label[4 * up +: 4], row_labels[62]);
    end
  end

  assign label_next = choose(left_chosen, up_label);

endmodule
