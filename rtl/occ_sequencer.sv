// Tile buffer states, tile descriptors and the lane schedule.
module occ_sequencer
  import occ_pkg::*;
#(
  parameter  int LANES = 4,
  localparam int GROUP_BITS = $clog2(TILE_ROWS / LANES)
) (
  input  logic                              clock,
  input  logic                              reset_n,

  // Ingest
  output logic                              load_buffer,
  output logic                              load_allowed,
  input  logic                              tile_loaded,
  input  logic [3:0]                        tile_passes,
  input  logic [63:0]                       tile_penalty,
  input  logic [4:0]                        tile_rows_present,
  input  logic                              tile_frame_first,
  input  logic [127:0]                      above_labels_0,
  input  logic [127:0]                      above_labels_1,

  // Lane schedules, each one cycle behind the previous lane's
  output logic [LANES-1:0]                  schedule_valid,
  output logic [LANES-1:0][COLUMN_BITS-1:0] schedule_position,
  output logic [LANES-1:0][GROUP_BITS-1:0]  schedule_group,
  output logic [LANES-1:0]                  schedule_group_real,
  output logic [LANES-1:0]                  schedule_next_real,
  output logic [LANES-1:0]                  schedule_previous_real,

  // Relaxing tile
  output logic                              relax_buffer,
  output logic [63:0]                       relax_penalty,
  output logic [ROW_BITS-1:0]               relax_last_row,
  output logic [127:0]                      relax_above_labels,

  // Output
  output logic [1:0]                        output_pending,
  output logic                              output_buffer,
  output logic                              output_tile_valid,
  output logic [ROW_BITS-1:0]               output_last_row,
  output logic                              output_frame_first,
  input  logic                              output_tile_done,
  input  logic                              output_busy,

  output logic                              idle
);

  localparam int GROUPS = TILE_ROWS / LANES;

  // TILE DESCRIPTORS
  logic [1:0][3:0]          last_pass;
  logic [1:0][63:0]         penalty;
  logic [1:0][ROW_BITS-1:0] last_row;
  logic [1:0]               frame_first;

  always_ff @(posedge clock) begin
    if (tile_loaded) begin
      last_pass[load_buffer] <= tile_passes - 4'd1;
      penalty[load_buffer] <= tile_penalty;
      last_row[load_buffer] <= ROW_BITS'(tile_rows_present - 5'd1);
      frame_first[load_buffer] <= tile_frame_first;
    end
  end

  assign relax_last_row = last_row[relax_buffer];
  assign relax_above_labels = relax_buffer ? above_labels_1 : above_labels_0;

  // BUFFER STATES
  // Each buffer is loading, loaded, relaxing or free on the cost side, and separately may hold a
  // relaxed tile that the output has not read yet. Tiles load, relax and leave in turn.
  logic [1:0] loaded;
  logic       relax_active;
  logic       start;
  logic       finish;

  assign load_allowed = !loaded[load_buffer] && !(relax_active && relax_buffer == load_buffer);
  assign start = !relax_active && loaded[relax_buffer] && !output_pending[relax_buffer];
  assign output_tile_valid = output_pending[output_buffer];
  assign idle = loaded == 2'b00 && !relax_active && output_pending == 2'b00 && !output_busy;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      load_buffer <= 1'b0;
      loaded <= 2'b00;
      relax_active <= 1'b0;
      relax_buffer <= 1'b0;
      output_pending <= 2'b00;
      output_buffer <= 1'b0;
    end else begin
      if (tile_loaded) begin
        loaded[load_buffer] <= 1'b1;
        load_buffer <= !load_buffer;
      end
      if (start) begin
        loaded[relax_buffer] <= 1'b0;
        relax_active <= 1'b1;
      end
      if (finish) begin
        relax_active <= 1'b0;
        relax_buffer <= !relax_buffer;
        output_pending[relax_buffer] <= 1'b1;
      end
      if (output_tile_done) begin
        output_pending[output_buffer] <= 1'b0;
        output_buffer <= !output_buffer;
      end
    end
  end

  // RELAXING PENALTIES
  // The lanes multiply by these entries in many places, so a copy taken at the start keeps the
  // buffer choice out of those paths.
  always_ff @(posedge clock) begin
    if (start) begin
      relax_penalty <= penalty[relax_buffer];
    end
  end

  // OUTPUT DESCRIPTORS
  // The ingest can finish the next tile of a buffer while the output is still reading the last one,
  // because only the initial label words wait for the output. The output keeps its own copy.
  logic [1:0][ROW_BITS-1:0] output_rows;
  logic [1:0]               output_first;

  always_ff @(posedge clock) begin
    if (finish) begin
      output_rows[relax_buffer] <= last_row[relax_buffer];
      output_first[relax_buffer] <= frame_first[relax_buffer];
    end
  end

  assign output_last_row = output_rows[output_buffer];
  assign output_frame_first = output_first[output_buffer];

  // LANE 0 SCHEDULE
  // A relaxation is a prologue (positions 53 to 63 of group -1, loading the first rows), the
  // passes of GROUPS groups of 64 positions, and an epilogue (positions 0 to LANES-1, writing the
  // last half rows). The real flags say whether the current, next and previous groups belong to
  // a pass, and are all low outside a relaxation.
  logic                   lead_valid;
  logic [COLUMN_BITS-1:0] lead_position;
  logic [GROUP_BITS-1:0]  lead_group;
  logic [3:0]             lead_pass;
  logic                   lead_group_real;
  logic                   lead_next_real;
  logic                   lead_previous_real;
  logic                   group_end;
  logic                   in_prologue;
  logic                   in_epilogue;
  logic                   last_group;
  logic                   next_last_group;

  assign group_end = lead_position == 6'd63;
  assign in_prologue = !lead_group_real && lead_next_real;
  assign in_epilogue = !lead_group_real && lead_previous_real;
  assign last_group = lead_pass == last_pass[relax_buffer] && lead_group == GROUP_BITS'(GROUPS - 1);
  assign next_last_group = lead_pass == last_pass[relax_buffer] && lead_group == GROUP_BITS'(GROUPS - 2);
  assign finish = in_epilogue && lead_position == COLUMN_BITS'(LANES - 1);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lead_valid <= 1'b0;
      lead_group_real <= 1'b0;
      lead_next_real <= 1'b0;
      lead_previous_real <= 1'b0;
    end else if (start) begin
      lead_valid <= 1'b1;
      lead_next_real <= 1'b1;
    end else if (finish) begin
      lead_valid <= 1'b0;
      lead_previous_real <= 1'b0;
    end else if (group_end && in_prologue) begin
      lead_group_real <= 1'b1;
    end else if (group_end && lead_group_real) begin
      lead_group_real <= !last_group;
      lead_next_real <= !last_group && !next_last_group;
      lead_previous_real <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      lead_position <= 6'd53;
      lead_group <= GROUP_BITS'(GROUPS - 1);
      lead_pass <= 4'd0;
    end else if (lead_valid) begin
      lead_position <= lead_position + 6'd1;
      if (group_end) begin
        lead_group <= lead_group + 1'b1;
      end
      if (group_end && lead_group_real && lead_group == GROUP_BITS'(GROUPS - 1)) begin
        lead_pass <= lead_pass + 4'd1;
      end
    end
  end

  // SCHEDULE DELAY
  logic [LANES-1:1]                  later_valid;
  logic [LANES-1:1][COLUMN_BITS-1:0] later_position;
  logic [LANES-1:1][GROUP_BITS-1:0]  later_group;
  logic [LANES-1:1]                  later_group_real;
  logic [LANES-1:1]                  later_next_real;
  logic [LANES-1:1]                  later_previous_real;

  assign schedule_valid = {later_valid, lead_valid};
  assign schedule_position = {later_position, lead_position};
  assign schedule_group = {later_group, lead_group};
  assign schedule_group_real = {later_group_real, lead_group_real};
  assign schedule_next_real = {later_next_real, lead_next_real};
  assign schedule_previous_real = {later_previous_real, lead_previous_real};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      later_valid <= '0;
      later_group_real <= '0;
      later_next_real <= '0;
      later_previous_real <= '0;
    end else begin
      later_valid <= schedule_valid[LANES-2:0];
      later_group_real <= schedule_group_real[LANES-2:0];
      later_next_real <= schedule_next_real[LANES-2:0];
      later_previous_real <= schedule_previous_real[LANES-2:0];
    end
  end

  always_ff @(posedge clock) begin
    later_position <= schedule_position[LANES-2:0];
    later_group <= schedule_group[LANES-2:0];
  end

endmodule
