// Ingest unit: frames the input stream and writes cost words and initial labels.
module occ_ingest #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         core_reset_n,
  input  logic         scan_mode,

  // Block stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  // Active configuration and status
  input  logic [5:0]   cfg_width_tiles,
  input  logic [10:0]  cfg_height_rows,
  input  logic [3:0]   cfg_passes,
  input  logic [3:0]   cfg_curve_shift,
  input  logic [95:0]  cfg_curve,
  input  logic [63:0]  cfg_penalty,
  output logic         frame_start,
  output logic         framing_error,
  output logic         idle,

  // Sequencer
  input  logic         load_buffer,
  input  logic         load_allowed,
  output logic         tile_loaded,
  output logic [3:0]   tile_passes,
  output logic [63:0]  tile_penalty,
  output logic [4:0]   tile_rows_present,
  output logic         tile_frame_first,
  output logic [127:0] above_labels_0,
  output logic [127:0] above_labels_1,

  // Cost banks
  output logic         write_a_valid,
  output logic         write_a_buffer,
  output logic [3:0]   write_a_row,
  output logic [5:0]   write_a_column,
  output logic [63:0]  write_a_data,
  output logic         write_b_valid,
  output logic         write_b_buffer,
  output logic [3:0]   write_b_row,
  output logic [5:0]   write_b_column,
  output logic [63:0]  write_b_data,

  // Label plane
  output logic         init_write_valid,
  output logic [5:0]   init_write_address,
  output logic [63:0]  init_write_data,
  input  logic         init_write_ready
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  // FRAMING STATE
  logic       discarding;      // dropping beats until a TUSER beat
  logic       tile_open;       // some beats of the tile taken, not the last
  logic       tile_closing;    // last beat taken, writes draining
  logic       frame_done;      // the next beat must carry TUSER
  logic [6:0] tile_row;
  logic [4:0] tile_index;
  logic [3:0] row;
  logic [5:0] column;
  logic       tile_buffer;
  logic [4:0] rows_present;
  logic       last_tile_row;
  logic       row_is_last;     // row is the tile's last present row
  logic       column_is_last;  // column is 63

  logic       pipeline_busy;
  logic       stages_busy;     // some taken beat still in stages 1 to 6 or the bank channels
  logic       slot_full;

  // ROWS OF THE CURRENT TILE ROW
  logic [10:0] rows_remaining;

  assign rows_remaining = cfg_height_rows - {tile_row, 4'd0};

  always_ff @(posedge clk_core) begin
    last_tile_row <= rows_remaining <= 11'd16;
    rows_present <= (rows_remaining <= 11'd16) ? rows_remaining[4:0] : 5'd16;
  end

  // DATAPATH CLOCK
  logic accept;
  logic datapath_clock;

  occ_clock_gate datapath_gate (
    .clock      (clk_core),
    .enable     (accept || pipeline_busy || !core_reset_n),
    .test_enable(scan_mode),
    .gated_clock(datapath_clock)
  );

  // INPUT REGISTER
  // Beats are registered before any decision, so the ports see one flop and the framing works from flops.
  logic        beat_valid;
  logic [75:0] beat_fields;
  logic        beat_tlast;
  logic        beat_tuser;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge datapath_clock) begin
    beat_fields <= s_axis_tdata[75:0];
    beat_tlast <= s_axis_tlast;
    beat_tuser <= s_axis_tuser;
  end

  // BEAT CHECKS
  logic       last_position;
  logic       beat_error;
  logic       beat_taken;
  logic       beat_last;
  logic [3:0] beat_row;
  logic [5:0] beat_column;
  logic       flush;

  assign last_position = column_is_last && row_is_last;

  always_comb begin
    beat_error = 1'b0;
    beat_taken = 1'b0;
    if (beat_valid) begin
      if (beat_tuser) begin
        beat_error = beat_tlast;
        beat_taken = !beat_tlast;
      end else if (!discarding) begin
        beat_error = frame_done || beat_tlast != last_position;
        beat_taken = !beat_error;
      end
    end
  end

  assign beat_row = beat_tuser ? 4'd0 : row;
  assign beat_column = beat_tuser ? 6'd0 : column;
  assign beat_last = !beat_tuser && last_position;

  // A TUSER beat or an error drops whatever the pipeline still holds of the tile before it.
  assign flush = beat_valid && (beat_tuser || beat_error);

  // TILE COMPLETION
  logic last_tile_in_row;

  assign tile_loaded = tile_closing && !pipeline_busy && !slot_full;
  assign tile_passes = cfg_passes;
  assign tile_penalty = cfg_penalty;
  assign tile_rows_present = rows_present;
  assign tile_frame_first = tile_row == 7'd0 && tile_index == 5'd0;
  assign last_tile_in_row = {1'b0, tile_index} == cfg_width_tiles - 6'd1;

  // FRAMING CONTROL
  logic       next_discarding;
  logic       next_tile_open;
  logic       next_tile_closing;
  logic       next_frame_done;
  logic [3:0] next_row;
  logic [5:0] next_column;

  always_comb begin
    next_discarding = discarding;
    next_tile_open = tile_open;
    next_tile_closing = tile_closing;
    next_frame_done = frame_done;
    next_row = row;
    next_column = column;
    if (beat_error) begin
      next_discarding = 1'b1;
      next_tile_open = 1'b0;
      next_frame_done = 1'b0;
      next_row = 4'd0;
      next_column = 6'd0;
    end else if (beat_taken) begin
      next_discarding = 1'b0;
      next_frame_done = 1'b0;
      next_tile_open = !beat_last;
      next_tile_closing = beat_last;
      next_column = beat_column + 6'd1;
      if (beat_column != 6'd63) begin
        next_row = beat_row;
      end else if (beat_last) begin
        next_row = 4'd0;
      end else begin
        next_row = beat_row + 4'd1;
      end
    end else if (tile_loaded) begin
      next_tile_closing = 1'b0;
      next_frame_done = last_tile_in_row && last_tile_row;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      discarding <= 1'b1;
      tile_open <= 1'b0;
      tile_closing <= 1'b0;
      frame_done <= 1'b0;
      row <= 4'd0;
      column <= 6'd0;
      framing_error <= 1'b0;
    end else begin
      discarding <= next_discarding;
      tile_open <= next_tile_open;
      tile_closing <= next_tile_closing;
      frame_done <= next_frame_done;
      row <= next_row;
      column <= next_column;
      framing_error <= beat_error;
    end
  end

  // Both flags are recomputed every cycle. After a tile row change rows_present settles two cycles
  // before a first beat can arrive, and the flags are read only at column 63 or in rows past 0.
  always_ff @(posedge clk_core) begin
    row_is_last <= {1'b0, next_row} == rows_present - 5'd1;
    column_is_last <= next_column == 6'd63;
  end

  // TILE POSITION
  always_ff @(posedge clk_core) begin
    if (beat_taken && (beat_tuser || !tile_open)) begin
      tile_buffer <= load_buffer;
    end
    if (beat_taken && beat_tuser) begin
      tile_row <= 7'd0;
      tile_index <= 5'd0;
    end else if (tile_loaded && last_tile_in_row) begin
      tile_row <= tile_row + 7'd1;
      tile_index <= 5'd0;
    end else if (tile_loaded) begin
      tile_index <= tile_index + 5'd1;
    end
  end

  // HANDSHAKE
  // Ready is worked out from flops alone and errs on the side of a stall. A tile stays open past the
  // registered beat unless that beat carries TLAST or sits at the tile's last position. A tile start needs
  // load_allowed and also waits out the tile_loaded cycle, because the sequencer turns load_buffer only
  // after it. A beat that would finish a label word waits while the previous word is unclaimed.
  logic label_hold;
  logic continue_allowed;
  logic start_allowed;

  assign label_hold = slot_full && (beat_valid ? column[4:0] == 5'd30 : column[4:0] == 5'd31);
  assign continue_allowed = tile_open && !(beat_valid && beat_tlast);
  assign start_allowed = !tile_closing && load_allowed;
  assign s_axis_tready = core_reset_n && !label_hold && !(beat_valid && last_position)
                      && (continue_allowed || start_allowed);
  assign accept = s_axis_tvalid && s_axis_tready;
  assign frame_start = accept && s_axis_tuser;

  // VALID CHAIN
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_taken;
      stage2_valid <= stage1_valid && !flush;
      stage3_valid <= stage2_valid && !flush;
      stage4_valid <= stage3_valid && !flush;
      stage5_valid <= stage4_valid && !flush;
      stage6_valid <= stage5_valid && !flush;
    end
  end

  assign stages_busy = stage1_valid || stage2_valid || stage3_valid || stage4_valid
                    || stage5_valid || stage6_valid || write_a_valid || write_b_valid;
  assign pipeline_busy = beat_valid || stages_busy;

  // STAGE 0: MEMORY ACCESS
  logic [1:0] beat_label;
  logic       beat_held_back;
  logic       beat_after_held_back;
  logic       beat_up_zero;
  logic       beat_up_from_above;

  occ_ingest_argmin initial_label (
    .data_terms(beat_fields[39:0]),
    .label     (beat_label)
  );

  assign beat_held_back = beat_row[LANE_BITS-1:0] == LAST_LANE && !row_is_last;
  assign beat_after_held_back = beat_row[LANE_BITS-1:0] == '0 && beat_row != 4'd0;
  assign beat_up_zero = beat_row == 4'd0 && (beat_tuser || tile_row == 7'd0);
  assign beat_up_from_above = (beat_row == 4'd0 && !beat_up_zero) || beat_after_held_back;

  // STAGE 1: LABEL AND MEMORY DATA
  logic [39:0] stage1_data_terms;
  logic [35:0] stage1_vectors;
  logic [3:0]  stage1_row;
  logic [5:0]  stage1_column;
  logic [1:0]  stage1_label;
  logic        stage1_held_back;
  logic        stage1_after_held_back;
  logic        stage1_up_zero;
  logic        stage1_up_from_above;

  always_ff @(posedge datapath_clock) begin
    stage1_data_terms <= beat_fields[39:0];
    stage1_vectors <= beat_fields[75:40];
    stage1_row <= beat_row;
    stage1_column <= beat_column;
    stage1_label <= beat_label;
    stage1_held_back <= beat_held_back;
    stage1_after_held_back <= beat_after_held_back;
    stage1_up_zero <= beat_up_zero;
    stage1_up_from_above <= beat_up_from_above;
  end

  // Above-row store
  // Row 15 writes one clock late because its entry carries the registered label. Memory enables are held
  // off in reset, because the valids hold power-up values until the first reset edge.
  logic        above_early_access;
  logic        above_late_write;
  logic [38:0] above_read_data;

  assign above_early_access = beat_taken && (beat_held_back || beat_up_from_above);
  assign above_late_write = stage1_valid && stage1_row == 4'd15;

  occ_sram_2048x39 above_store (
    .clock       (clk_core),
    .enable      (core_reset_n && (above_early_access || above_late_write)),
    .write_enable(above_late_write || beat_held_back),
    .address     ({tile_index, above_late_write ? stage1_column : beat_column}),
    .write_data  ({1'b0, stage1_label, above_late_write ? stage1_vectors : beat_fields[75:40]}),
    .read_data   (above_read_data)
  );

  // Previous-row store
  logic        previous_write;
  logic [5:0]  previous_write_address;
  logic [63:0] previous_write_data;
  logic [63:0] previous_read_data;

  occ_regfile_64x64 previous_store (
    .clock        (clk_core),
    .read_enable  (core_reset_n && beat_taken && beat_row != 4'd0),
    .read_address (beat_column),
    .read_data    (previous_read_data),
    .write_enable (previous_write),
    .write_address(previous_write_address),
    .write_data   (previous_write_data)
  );

  // Label words
  logic [61:0] collected_labels;
  logic        word_complete;
  logic [63:0] slot_data;
  logic [5:0]  slot_address;

  assign word_complete = stage1_valid && stage1_column[4:0] == 5'd31;

  // Label slots take decoded enables, not a part-select at a variable offset. Synthesis turns that
  // form into a shift by a negative amount, and the part-select that it writes back for it
  // simulates wrongly.
  always_ff @(posedge datapath_clock) begin
    for (int column = 0; column < 31; column++) begin
      if (stage1_valid && stage1_column[4:0] == 5'(column)) begin
        collected_labels[2*column +: 2] <= stage1_label;
      end
    end
    if (word_complete) begin
      slot_data <= {stage1_label, collected_labels};
      slot_address <= {tile_buffer, stage1_row, stage1_column[5]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      slot_full <= 1'b0;
    end else if (flush) begin
      slot_full <= 1'b0;
    end else if (word_complete) begin
      slot_full <= 1'b1;
    end else if (init_write_ready) begin
      slot_full <= 1'b0;
    end
  end

  assign init_write_valid = slot_full;
  assign init_write_address = slot_address;
  assign init_write_data = slot_data;

  // STAGE 2: REGISTERED NEIGHBOURS
  logic [39:0] stage2_data_terms;
  logic [35:0] stage2_vectors;
  logic [35:0] stage2_up_vectors;
  logic [1:0]  stage2_above_label;
  logic [57:0] stage2_partial_word;
  logic [3:0]  stage2_row;
  logic [5:0]  stage2_column;
  logic        stage2_held_back;
  logic        stage2_after_held_back;
  logic        stage2_up_zero;

  always_ff @(posedge datapath_clock) begin
    stage2_data_terms <= stage1_data_terms;
    stage2_vectors <= stage1_vectors;
    stage2_up_vectors <= stage1_up_from_above ? above_read_data[35:0] : previous_read_data[35:0];
    stage2_above_label <= above_read_data[37:36];
    stage2_partial_word <= previous_read_data[57:0];
    stage2_row <= stage1_row;
    stage2_column <= stage1_column;
    stage2_held_back <= stage1_held_back;
    stage2_after_held_back <= stage1_after_held_back;
    stage2_up_zero <= stage1_up_zero;
  end

  // Above labels per tile buffer
  // The first tile row of a frame stores label 0, so that the register never holds an unread SRAM word.
  logic above_label_write;
  logic [1:0] above_label;

  assign above_label_write = stage2_valid && stage2_row == 4'd0;
  assign above_label = stage2_up_zero ? 2'd0 : stage2_above_label;

  always_ff @(posedge datapath_clock) begin
    for (int column = 0; column < 64; column++) begin
      if (above_label_write && stage2_column == 6'(column) && !tile_buffer) begin
        above_labels_0[2*column +: 2] <= above_label;
      end
      if (above_label_write && stage2_column == 6'(column) && tile_buffer) begin
        above_labels_1[2*column +: 2] <= above_label;
      end
    end
  end

  // Left neighbour vectors
  logic [35:0] previous_vectors;

  always_ff @(posedge datapath_clock) begin
    if (stage2_valid) begin
      previous_vectors <= stage2_vectors;
    end
  end

  // STAGES 2 TO 4: EDGE WEIGHTS
  // The shift steers both shifters, so it comes from a local register. It changes only at a frame start,
  // four clock edges before the frame's first lookup.
  logic [3:0] curve_shift;
  logic [5:0] up_weight;
  logic [5:0] left_weight;

  always_ff @(posedge clk_core) begin
    curve_shift <= cfg_curve_shift;
  end

  occ_ingest_weight up_edge (
    .clock            (datapath_clock),
    .own_vectors      (stage2_vectors),
    .neighbour_vectors(stage2_up_vectors),
    .curve_shift      (curve_shift),
    .curve            (cfg_curve),
    .weight           (up_weight)
  );

  occ_ingest_weight left_edge (
    .clock            (datapath_clock),
    .own_vectors      (stage2_vectors),
    .neighbour_vectors(previous_vectors),
    .curve_shift      (curve_shift),
    .curve            (cfg_curve),
    .weight           (left_weight)
  );

  logic [39:0] stage3_data_terms;
  logic [35:0] stage3_vectors;
  logic [57:0] stage3_partial_word;
  logic [3:0]  stage3_row;
  logic [5:0]  stage3_column;
  logic        stage3_held_back;
  logic        stage3_after_held_back;
  logic        stage3_up_zero;

  always_ff @(posedge datapath_clock) begin
    stage3_data_terms <= stage2_data_terms;
    stage3_vectors <= stage2_vectors;
    stage3_partial_word <= stage2_partial_word;
    stage3_row <= stage2_row;
    stage3_column <= stage2_column;
    stage3_held_back <= stage2_held_back;
    stage3_after_held_back <= stage2_after_held_back;
    stage3_up_zero <= stage2_up_zero;
  end

  logic [39:0] stage4_data_terms;
  logic [35:0] stage4_vectors;
  logic [57:0] stage4_partial_word;
  logic [3:0]  stage4_row;
  logic [5:0]  stage4_column;
  logic        stage4_held_back;
  logic        stage4_after_held_back;
  logic        stage4_up_zero;

  always_ff @(posedge datapath_clock) begin
    stage4_data_terms <= stage3_data_terms;
    stage4_vectors <= stage3_vectors;
    stage4_partial_word <= stage3_partial_word;
    stage4_row <= stage3_row;
    stage4_column <= stage3_column;
    stage4_held_back <= stage3_held_back;
    stage4_after_held_back <= stage3_after_held_back;
    stage4_up_zero <= stage3_up_zero;
  end

  // STAGE 5: WORD WRITES
  logic [39:0] stage5_data_terms;
  logic [35:0] stage5_vectors;
  logic [57:0] stage5_partial_word;
  logic [3:0]  stage5_row;
  logic [5:0]  stage5_column;
  logic        stage5_held_back;
  logic        stage5_after_held_back;
  logic        stage5_up_zero;

  always_ff @(posedge datapath_clock) begin
    stage5_data_terms <= stage4_data_terms;
    stage5_vectors <= stage4_vectors;
    stage5_partial_word <= stage4_partial_word;
    stage5_row <= stage4_row;
    stage5_column <= stage4_column;
    stage5_held_back <= stage4_held_back;
    stage5_after_held_back <= stage4_after_held_back;
    stage5_up_zero <= stage4_up_zero;
  end

  logic [5:0]  block_up_weight;
  logic [5:0]  block_left_weight;
  logic [51:0] pending_word;       // previous block's word below w_right
  logic [63:0] continued_word;
  logic [63:0] row_end_word;
  logic        word_follows;

  assign block_up_weight = stage5_up_zero ? 6'd0 : up_weight;
  assign block_left_weight = (stage5_column == 6'd0) ? 6'd0 : left_weight;

  // The previous block's word is finished by this block's left weight, which is its right weight.
  assign word_follows = stage5_valid && stage5_column != 6'd0;
  assign continued_word = {6'd0, block_left_weight, pending_word};
  assign row_end_word = {12'd0, pending_word};

  always_ff @(posedge datapath_clock) begin
    if (stage5_valid) begin
      pending_word <= {block_left_weight, block_up_weight, stage5_data_terms};
    end
  end

  // STAGE 6: ROW END AND VECTOR WRITE
  logic [35:0] stage6_vectors;
  logic [3:0]  stage6_row;
  logic [5:0]  stage6_column;
  logic        stage6_held_back;

  always_ff @(posedge datapath_clock) begin
    stage6_vectors <= stage5_vectors;
    stage6_row <= stage5_row;
    stage6_column <= stage5_column;
    stage6_held_back <= stage5_held_back;
  end

  // Column 63 has no right neighbour, so its word goes out one clock after its own beat and never waits for the next row.
  logic row_end;

  assign row_end = stage6_valid && stage6_column == 6'd63;

  // COST-BANK CHANNELS
  // Both channels leave from registers so that the bank steering gets a whole cycle. A flush drops the
  // words still forming for the tile it cuts.
  logic channel_a_continued;
  logic channel_a_row_end;
  logic channel_b_word;

  assign channel_a_continued = word_follows && !stage5_held_back;
  assign channel_a_row_end = row_end && !stage6_held_back;

  // The held-back row above gets its down weight from this block's up weight.
  assign channel_b_word = stage5_valid && stage5_after_held_back;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      write_a_valid <= 1'b0;
      write_b_valid <= 1'b0;
    end else begin
      write_a_valid <= !flush && (channel_a_continued || channel_a_row_end);
      write_b_valid <= !flush && channel_b_word;
    end
  end

  always_ff @(posedge datapath_clock) begin
    write_a_buffer <= tile_buffer;
    write_a_row <= channel_a_row_end ? stage6_row : stage5_row;
    write_a_column <= channel_a_row_end ? 6'd63 : stage5_column - 6'd1;
    write_a_data <= channel_a_row_end ? row_end_word : continued_word;
    write_b_buffer <= tile_buffer;
    write_b_row <= stage5_row - 4'd1;
    write_b_column <= stage5_column;
    write_b_data <= {block_up_weight, stage5_partial_word};
  end

  // PREVIOUS-ROW STORE WRITES
  // Vectors are written one clock after their beat, like column 63, so they never meet a held-back partial word.
  logic partial_continued;
  logic partial_row_end;
  logic vector_write;

  assign partial_continued = word_follows && stage5_held_back;
  assign partial_row_end = row_end && stage6_held_back;
  assign vector_write = stage6_valid && !stage6_held_back;

  assign previous_write = core_reset_n && (partial_continued || partial_row_end || vector_write);

  always_comb begin
    if (partial_continued) begin
      previous_write_address = stage5_column - 6'd1;
      previous_write_data = continued_word;
    end else if (partial_row_end) begin
      previous_write_address = 6'd63;
      previous_write_data = row_end_word;
    end else begin
      previous_write_address = stage6_column;
      previous_write_data = {28'd0, stage6_vectors};
    end
  end

  // The checks wait for reset and pass unknown values, because the state before the first reset is garbage.
  always_ff @(posedge clk_core) begin
    if (core_reset_n) begin
      assert ((channel_a_continued && channel_a_row_end) !== 1'b1)
        else $error("ingest channel a has two words in one cycle");
      assert ((partial_continued && (partial_row_end || vector_write)) !== 1'b1)
        else $error("ingest previous-row store has two writes in one cycle");
      assert ((above_early_access && above_late_write) !== 1'b1)
        else $error("ingest above-row store has two accesses in one cycle");
      assert ((word_complete && slot_full && !init_write_ready) !== 1'b1)
        else $error("ingest label word overwritten before the plane took it");
    end
  end

  // STATUS
  // A beat in the input register counts only if it is taken, so a stream of discarded beats leaves
  // the block idle.
  assign idle = !tile_open && !tile_closing && !beat_taken && !stages_busy && !slot_full;

endmodule
