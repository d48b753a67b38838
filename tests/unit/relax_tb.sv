`timescale 1ns/1ps

module relax_tb;
  import occ_pkg::*;

  parameter int LANES = 4;

  localparam int GROUP_BITS = $clog2(TILE_ROWS / LANES);
  localparam int MAX_REPORTS = 20;
  localparam longint WATCHDOG_CYCLES = 300000;

  // CLOCK
  logic clock = 1'b0;
  always #0.5 clock = !clock;

  longint cycle = 0;
  always @(posedge clock) cycle <= cycle + 1;

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // RANDOM NUMBERS
  // One generator for the whole bench, so that +seed alone fixes a run in any simulator.
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[47:16] % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  // REFERENCE MODEL
  // The plain sequential raster sweep, updating labels in place. Row 0 is costed against the above
  // row's initial labels.
  class Tile;
    int       rows_present;
    int       passes;
    bit       frame_first;
    bit [63:0] penalty;
    int       data_term[TILE_ROWS][64][4];
    int       up_weight[TILE_ROWS][64];
    int       left_weight[TILE_ROWS][64];
    bit [1:0] above[64];
    bit [1:0] initial_label[TILE_ROWS][64];
    bit [1:0] label[TILE_ROWS][64];

    function int penalty_of(input int own, input int neighbour);
      return int'(penalty[4 * (4 * own + neighbour) +: 4]);
    endfunction

    function int right_weight(input int row, input int column);
      return column == 63 ? 0 : left_weight[row][column + 1];
    endfunction

    function int down_weight(input int row, input int column);
      return row == rows_present - 1 ? 0 : up_weight[row + 1][column];
    endfunction

    function void set_initial_labels();
      for (int row = 0; row < rows_present; row++) begin
        for (int column = 0; column < 64; column++) begin
          int best;
          best = 0;
          for (int candidate = 1; candidate < 4; candidate++) begin
            if (data_term[row][column][candidate] < data_term[row][column][best]) begin
              best = candidate;
            end
          end
          initial_label[row][column] = 2'(best);
          label[row][column] = 2'(best);
        end
      end
    endfunction

    function void relax();
      for (int pass = 0; pass < passes; pass++) begin
        for (int row = 0; row < rows_present; row++) begin
          for (int column = 0; column < 64; column++) begin
            int best;
            int best_cost;
            best = 0;
            best_cost = 1 << 30;
            for (int own = 0; own < 4; own++) begin
              int cost;
              cost = data_term[row][column][own];
              if (row == 0) begin
                cost += up_weight[row][column] * penalty_of(own, above[column]);
              end else begin
                cost += up_weight[row][column] * penalty_of(own, label[row - 1][column]);
              end
              if (column > 0) begin
                cost += left_weight[row][column] * penalty_of(own, label[row][column - 1]);
              end
              if (column < 63) begin
                cost += right_weight(row, column) * penalty_of(own, label[row][column + 1]);
              end
              if (row < rows_present - 1) begin
                cost += down_weight(row, column) * penalty_of(own, label[row + 1][column]);
              end
              if (cost < best_cost) begin
                best = own;
                best_cost = cost;
              end
            end
            label[row][column] = 2'(best);
          end
        end
      end
    endfunction

    // The cost word as the ingest writes it, with w_down only in held-back rows.
    function bit [63:0] cost_word(input int row, input int column);
      bit [63:0] word;
      bit held_back;
      held_back = row % LANES == LANES - 1 && row != rows_present - 1;
      word = '0;
      for (int own = 0; own < 4; own++) begin
        word[10 * own +: 10] = 10'(data_term[row][column][own]);
      end
      word[W_UP_LSB +: 6] = 6'(up_weight[row][column]);
      word[W_LEFT_LSB +: 6] = 6'(left_weight[row][column]);
      word[W_RIGHT_LSB +: 6] = 6'(right_weight(row, column));
      word[W_DOWN_LSB +: 6] = held_back ? 6'(down_weight(row, column)) : 6'd0;
      return word;
    endfunction

    function bit [63:0] initial_word(input int row, input int half);
      bit [63:0] word;
      for (int index = 0; index < 32; index++) begin
        word[2 * index +: 2] = initial_label[row][32 * half + index];
      end
      return word;
    endfunction

    function bit [63:0] label_word(input int row, input int half);
      bit [63:0] word;
      for (int index = 0; index < 32; index++) begin
        word[2 * index +: 2] = label[row][32 * half + index];
      end
      return word;
    endfunction
  endclass

  // TILE CONTENTS
  typedef enum int {SPREAD, TIES, ROW_ZERO} kind_t;

  function automatic Tile make_tile(input kind_t kind, input int passes, input int rows_present,
                                    input bit frame_first);
    Tile tile;
    tile = new();
    tile.passes = passes;
    tile.rows_present = rows_present;
    tile.frame_first = frame_first;

    // Penalty table, zero on the diagonal most of the time
    for (int own = 0; own < 4; own++) begin
      for (int neighbour = 0; neighbour < 4; neighbour++) begin
        int value;
        if (kind == TIES) begin
          value = random_range(0, 2);
        end else begin
          value = random_range(0, 15);
        end
        if (own == neighbour && random_below(4) != 0) begin
          value = 0;
        end
        tile.penalty[4 * (4 * own + neighbour) +: 4] = 4'(value);
      end
    end

    for (int column = 0; column < 64; column++) begin
      tile.above[column] = 2'(random_below(4));
    end

    for (int row = 0; row < TILE_ROWS; row++) begin
      int base;
      base = random_range(0, 1000);
      for (int column = 0; column < 64; column++) begin
        for (int own = 0; own < 4; own++) begin
          case (kind)
            TIES:     tile.data_term[row][column][own] = base + random_range(0, 2);
            ROW_ZERO: tile.data_term[row][column][own] = random_range(990, 1023);
            default:  tile.data_term[row][column][own] = random_range(0, 1023);
          endcase
        end
        case (kind)
          TIES: begin
            tile.up_weight[row][column] = random_range(0, 2);
            tile.left_weight[row][column] = random_range(0, 2);
          end
          ROW_ZERO: begin
            tile.up_weight[row][column] = row == 0 ? random_range(40, 63) : random_range(0, 63);
            tile.left_weight[row][column] = random_range(0, 8);
          end
          default: begin
            tile.up_weight[row][column] = random_below(4) == 0 ? 0 : random_range(0, 63);
            tile.left_weight[row][column] = random_below(4) == 0 ? 0 : random_range(0, 63);
          end
        endcase
        if (column == 0) begin
          tile.left_weight[row][column] = 0;
        end
        if (row == 0 && frame_first) begin
          tile.up_weight[row][column] = 0;
        end
      end
    end

    // Row 0 example where a clipped fold of the above term gives label 0 and the true costs
    // {1040, 1030, 1031, 1031} give label 1.
    if (kind == ROW_ZERO) begin
      tile.data_term[0][5] = '{1000, 1010, 1023, 1023};
      tile.up_weight[0][5] = 4;
      tile.above[5] = 2'd2;
      tile.left_weight[0][5] = 0;
      tile.left_weight[0][6] = 0;
      tile.up_weight[1][5] = 0;
      tile.penalty[4 * (4 * 0 + 2) +: 4] = 4'd10;
      tile.penalty[4 * (4 * 1 + 2) +: 4] = 4'd5;
      tile.penalty[4 * (4 * 2 + 2) +: 4] = 4'd2;
      tile.penalty[4 * (4 * 3 + 2) +: 4] = 4'd2;
    end

    tile.set_initial_labels();
    tile.relax();

    if (kind == ROW_ZERO && tile.label[0][5] != 2'd1) begin
      fail($sformatf("model gives label %0d for the row 0 example", tile.label[0][5]));
    end
    return tile;
  endfunction

  // DEVICE UNDER TEST
  logic                                reset_n = 1'b0;

  logic                                write_a_valid = 1'b0;
  logic                                write_a_buffer;
  logic [ROW_BITS-1:0]                 write_a_row;
  logic [COLUMN_BITS-1:0]              write_a_column;
  logic [WORD_BITS-1:0]                write_a_data;
  logic                                write_b_valid = 1'b0;
  logic                                write_b_buffer;
  logic [ROW_BITS-1:0]                 write_b_row;
  logic [COLUMN_BITS-1:0]              write_b_column;
  logic [WORD_BITS-1:0]                write_b_data;

  logic                                init_write_valid = 1'b0;
  logic [5:0]                          init_write_address;
  logic [WORD_BITS-1:0]                init_write_data;
  logic                                init_write_ready;

  logic                                load_buffer;
  logic                                load_allowed;
  logic                                tile_loaded = 1'b0;
  logic [3:0]                          tile_passes;
  logic [63:0]                         tile_penalty;
  logic [4:0]                          tile_rows_present;
  logic                                tile_frame_first;
  logic [1:0][127:0]                   above_labels;

  logic [LANES-1:0]                    schedule_valid;
  logic [LANES-1:0][COLUMN_BITS-1:0]   schedule_position;
  logic [LANES-1:0][GROUP_BITS-1:0]    schedule_group;
  logic [LANES-1:0]                    schedule_group_real;
  logic [LANES-1:0]                    schedule_next_real;
  logic [LANES-1:0]                    schedule_previous_real;
  logic                                relax_buffer;
  logic [63:0]                         relax_penalty;
  logic [ROW_BITS-1:0]                 relax_last_row;
  logic [127:0]                        relax_above_labels;

  logic [LANES-1:0]                    bank_read_valid;
  logic [LANES-1:0][ROW_BITS-1:0]      bank_read_row;
  logic [LANES-1:0][COLUMN_BITS-1:0]   bank_read_column;
  logic [LANES-1:0][WORD_BITS-1:0]     bank_read_data;

  logic [LANES-1:0]                    plane_read_valid;
  logic [LANES-1:0][5:0]               plane_read_address;
  logic [LANES-1:0]                    plane_write_valid;
  logic [LANES-1:0][5:0]               plane_write_address;
  logic [LANES-1:0][WORD_BITS-1:0]     plane_write_data;
  logic [WORD_BITS-1:0]                plane_read_data;

  logic [LANES-1:0][LABEL_BITS-1:0]    label;
  logic [LANES-1:0][LABEL_BITS-1:0]    down_label;

  logic [1:0]                          output_pending;
  logic                                output_buffer;
  logic                                output_tile_valid;
  logic [ROW_BITS-1:0]                 output_last_row;
  logic                                output_frame_first;
  logic                                output_tile_done;
  logic                                output_busy;
  logic                                output_read_valid;
  logic [5:0]                          output_read_address;
  logic                                output_read_ready;
  logic                                idle;

  logic [WORD_BITS-1:0]                m_axis_tdata;
  logic                                m_axis_tvalid;
  logic                                m_axis_tlast;
  logic                                m_axis_tuser;
  logic                                m_axis_tready = 1'b0;

  occ_cost_banks #(.LANES(LANES)) banks (
    .clock         (clock),
    .reset_n       (reset_n),
    .write_a_valid (write_a_valid),
    .write_a_buffer(write_a_buffer),
    .write_a_row   (write_a_row),
    .write_a_column(write_a_column),
    .write_a_data  (write_a_data),
    .write_b_valid (write_b_valid),
    .write_b_buffer(write_b_buffer),
    .write_b_row   (write_b_row),
    .write_b_column(write_b_column),
    .write_b_data  (write_b_data),
    .read_buffer   (relax_buffer),
    .read_valid    (bank_read_valid),
    .read_row      (bank_read_row),
    .read_column   (bank_read_column),
    .read_data     (bank_read_data)
  );

  occ_label_plane #(.LANES(LANES)) plane (
    .clock              (clock),
    .reset_n            (reset_n),
    .lane_read_valid    (plane_read_valid),
    .lane_read_address  (plane_read_address),
    .lane_write_valid   (plane_write_valid),
    .lane_write_address (plane_write_address),
    .lane_write_data    (plane_write_data),
    .read_data          (plane_read_data),
    .output_read_valid  (output_read_valid),
    .output_read_address(output_read_address),
    .output_read_ready  (output_read_ready),
    .output_pending     (output_pending),
    .init_write_valid   (init_write_valid),
    .init_write_address (init_write_address),
    .init_write_data    (init_write_data),
    .init_write_ready   (init_write_ready)
  );

  occ_sequencer #(.LANES(LANES)) sequencer (
    .clock                 (clock),
    .reset_n               (reset_n),
    .load_buffer           (load_buffer),
    .load_allowed          (load_allowed),
    .tile_loaded           (tile_loaded),
    .tile_passes           (tile_passes),
    .tile_penalty          (tile_penalty),
    .tile_rows_present     (tile_rows_present),
    .tile_frame_first      (tile_frame_first),
    .above_labels_0        (above_labels[0]),
    .above_labels_1        (above_labels[1]),
    .schedule_valid        (schedule_valid),
    .schedule_position     (schedule_position),
    .schedule_group        (schedule_group),
    .schedule_group_real   (schedule_group_real),
    .schedule_next_real    (schedule_next_real),
    .schedule_previous_real(schedule_previous_real),
    .relax_buffer          (relax_buffer),
    .relax_penalty         (relax_penalty),
    .relax_last_row        (relax_last_row),
    .relax_above_labels    (relax_above_labels),
    .output_pending        (output_pending),
    .output_buffer         (output_buffer),
    .output_tile_valid     (output_tile_valid),
    .output_last_row       (output_last_row),
    .output_frame_first    (output_frame_first),
    .output_tile_done      (output_tile_done),
    .output_busy           (output_busy),
    .idle                  (idle)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int NEXT = (lane + 1) % LANES;
    localparam int PREVIOUS = (lane + LANES - 1) % LANES;

    occ_lane #(.LANES(LANES), .LANE(lane)) relax_lane (
      .clock                 (clock),
      .reset_n               (reset_n),
      .scan_mode             (1'b0),
      .schedule_valid        (schedule_valid[lane]),
      .schedule_position     (schedule_position[lane]),
      .schedule_group        (schedule_group[lane]),
      .schedule_group_real   (schedule_group_real[lane]),
      .schedule_next_real    (schedule_next_real[lane]),
      .schedule_previous_real(schedule_previous_real[lane]),
      .relax_buffer          (relax_buffer),
      .relax_penalty         (relax_penalty),
      .bank_read_valid       (bank_read_valid[lane]),
      .bank_read_row         (bank_read_row[lane]),
      .bank_read_column      (bank_read_column[lane]),
      .plane_read_valid      (plane_read_valid[lane]),
      .plane_read_address    (plane_read_address[lane]),
      .plane_read_data       (plane_read_data),
      .plane_write_valid     (plane_write_valid[lane]),
      .plane_write_address   (plane_write_address[lane]),
      .plane_write_data      (plane_write_data[lane]),
      .up_label_in           (label[PREVIOUS]),
      .label_out             (label[lane]),
      .down_label_out        (down_label[lane]),
      .relax_last_row        (relax_last_row),
      .above_labels          (relax_above_labels),
      .bank_read_data        (bank_read_data[lane]),
      .down_weight_in        (bank_read_data[NEXT][W_UP_LSB +: WEIGHT_BITS]),
      .down_label_in         (down_label[NEXT])
    );
  end

  occ_output stream (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_mode       (1'b0),
    .tile_valid      (output_tile_valid),
    .tile_buffer     (output_buffer),
    .tile_last_row   (output_last_row),
    .tile_frame_first(output_frame_first),
    .tile_done       (output_tile_done),
    .busy            (output_busy),
    .read_valid      (output_read_valid),
    .read_address    (output_read_address),
    .read_ready      (output_read_ready),
    .read_data       (plane_read_data),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tready   (m_axis_tready)
  );

  // INGEST SIDE
  // Tiles are loaded in order as the ingest would load them. Cost words go on channel a (and on
  // channel b for odd rows in fast mode), and initial label words through the plane's handshake.
  Tile expected[$];
  bit  fast_load = 1'b0;
  int  load_gap_percent = 0;

  task automatic load_tile(input Tile tile);
    int buffer;
    int next_word[2];
    int next_label;
    int word_count[2];

    // Wait for a free buffer
    @(posedge clock);
    while (!load_allowed) begin
      @(posedge clock);
    end
    buffer = load_buffer;
    @(negedge clock);
    for (int column = 0; column < 64; column++) begin
      above_labels[buffer][2 * column +: 2] = tile.frame_first ? 2'bxx : tile.above[column];
    end

    // Channel a carries every row, or the even rows in fast mode
    word_count[0] = 0;
    word_count[1] = 0;
    for (int row = 0; row < tile.rows_present; row++) begin
      word_count[fast_load ? row % 2 : 0] += 64;
    end
    next_word = '{0, 0};
    next_label = 0;

    while (next_word[0] < word_count[0] || next_word[1] < word_count[1] || next_label < 2 * tile.rows_present) begin
      bit gap;
      gap = random_below(100) < load_gap_percent;
      write_a_valid = 1'b0;
      write_b_valid = 1'b0;
      init_write_valid = 1'b0;
      if (!gap) begin
        for (int channel = 0; channel < 2; channel++) begin
          if (next_word[channel] < word_count[channel]) begin
            int row;
            int column;
            if (fast_load) begin
              row = 2 * (next_word[channel] / 64) + channel;
            end else begin
              row = next_word[channel] / 64;
            end
            column = next_word[channel] % 64;
            if (channel == 0) begin
              write_a_valid = 1'b1;
              write_a_buffer = 1'(buffer);
              write_a_row = 4'(row);
              write_a_column = 6'(column);
              write_a_data = tile.cost_word(row, column);
            end else begin
              write_b_valid = 1'b1;
              write_b_buffer = 1'(buffer);
              write_b_row = 4'(row);
              write_b_column = 6'(column);
              write_b_data = tile.cost_word(row, column);
            end
            next_word[channel]++;
          end
        end
      end
      if (next_label < 2 * tile.rows_present && (fast_load || next_word[0] >= 32 * (next_label + 1))) begin
        init_write_valid = 1'b1;
        init_write_address = {1'(buffer), 4'(next_label / 2), 1'(next_label % 2)};
        init_write_data = tile.initial_word(next_label / 2, next_label % 2);
      end
      @(posedge clock);
      if (init_write_valid && init_write_ready) begin
        next_label++;
      end
      @(negedge clock);
    end
    write_a_valid = 1'b0;
    write_b_valid = 1'b0;
    init_write_valid = 1'b0;

    tile_loaded = 1'b1;
    tile_passes = 4'(tile.passes);
    tile_penalty = tile.penalty;
    tile_rows_present = 5'(tile.rows_present);
    tile_frame_first = tile.frame_first;
    expected.push_back(tile);
    @(negedge clock);
    tile_loaded = 1'b0;
    tile_passes = 'x;
    tile_penalty = 'x;
    tile_rows_present = 'x;
    tile_frame_first = 1'bx;
  endtask

  // OUTPUT SIDE
  int  ready_percent = 100;
  int  beat = 0;
  int  tiles_out = 0;

  always @(negedge clock) begin
    m_axis_tready <= random_below(100) < ready_percent;
  end

  always @(posedge clock) begin
    if (reset_n && m_axis_tvalid && m_axis_tready) begin
      if (expected.size() == 0) begin
        fail("output beat with no tile expected");
      end else begin
        Tile tile;
        int row;
        int half;
        bit [63:0] want;
        tile = expected[0];
        row = beat / 2;
        half = beat % 2;
        want = tile.label_word(row, half);
        if (m_axis_tdata !== want) begin
          fail($sformatf("tile %0d row %0d half %0d: labels %h, expected %h", tiles_out, row, half,
                         m_axis_tdata, want));
        end
        if (m_axis_tlast !== (beat == 2 * tile.rows_present - 1)) begin
          fail($sformatf("tile %0d beat %0d: tlast %b", tiles_out, beat, m_axis_tlast));
        end
        if (m_axis_tuser !== (beat == 0 && tile.frame_first)) begin
          fail($sformatf("tile %0d beat %0d: tuser %b", tiles_out, beat, m_axis_tuser));
        end
        if (beat == 2 * tile.rows_present - 1) begin
          void'(expected.pop_front());
          tiles_out++;
          beat = 0;
        end else begin
          beat++;
        end
      end
    end
  end

  // The valid output must never be unknown once reset has acted.
  always @(posedge clock) begin
    if (cycle > 4 && $isunknown(m_axis_tvalid)) begin
      fail("m_axis_tvalid unknown");
    end
  end

  // RELAXATION TIMES
  longint relax_starts[$];
  longint relax_cycles[$];

  always @(posedge clock) begin
    if (reset_n && sequencer.start) begin
      relax_starts.push_back(cycle);
    end
    if (reset_n && sequencer.finish) begin
      relax_cycles.push_back(cycle - relax_starts[$] + 1);
    end
  end

  // TEST STEPS
  task automatic drain(input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while ((expected.size() != 0 || !idle) && cycle < deadline) begin
      @(posedge clock);
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d tiles still expected", expected.size()));
    end
    if (!idle) begin
      fail("not idle after the last tile");
    end
  endtask

  task automatic run_tiles(input int count, input bit mixed);
    for (int index = 0; index < count; index++) begin
      kind_t kind;
      int passes;
      int rows_present;
      kind = random_below(2) == 0 ? TIES : SPREAD;
      case (random_below(8))
        0:       passes = 12;
        1, 2, 3: passes = 1;
        default: passes = 4;
      endcase
      rows_present = random_below(3) == 0 ? 16 : random_range(1, 16);
      if (!mixed) begin
        kind = SPREAD;
        passes = 4;
        rows_present = 16;
      end
      load_tile(make_tile(kind, passes, rows_present, random_below(3) == 0));
    end
  endtask

  initial begin
    longint timing_start;
    string plusarg;
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    end
    $display("relax_tb: LANES %0d", LANES);
    above_labels = 'x;

    // Reset
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    @(negedge clock);
    if (!idle) begin
      fail("not idle after reset");
    end

    // Short tiles first, while the rows they leave out are still unknown in both buffers
    ready_percent = 100;
    load_tile(make_tile(SPREAD, 4, 3, 1'b1));
    load_tile(make_tile(TIES, 4, 6, 1'b1));
    drain(20000);
    $display("short tiles done, %0d tiles out", tiles_out);

    // Row 0 against the above row, one pass and four
    ready_percent = 100;
    load_tile(make_tile(ROW_ZERO, 1, 16, 1'b0));
    load_tile(make_tile(ROW_ZERO, 4, 16, 1'b0));
    drain(20000);
    $display("row 0 cases done, %0d tiles out", tiles_out);

    // Random tiles with stalls on both sides, the first ones with 1 and 16 rows and 12 passes
    ready_percent = 70;
    load_gap_percent = 20;
    load_tile(make_tile(TIES, 12, 1, 1'b1));
    load_tile(make_tile(TIES, 4, 16, 1'b0));
    load_tile(make_tile(SPREAD, 1, 15, 1'b1));
    run_tiles(10, 1'b1);
    drain(200000);
    $display("random tiles done, %0d tiles out", tiles_out);

    // Fast loading, so that the next tile always waits for the lanes
    ready_percent = 40;
    load_gap_percent = 0;
    fast_load = 1'b1;
    run_tiles(4, 1'b1);
    drain(100000);
    $display("fast loading done, %0d tiles out", tiles_out);

    // A one-row tile loaded during a long output stall into a buffer whose previous tile is still
    // being read must not relax until that output is done.
    ready_percent = 0;
    fast_load = 1'b1;
    load_tile(make_tile(SPREAD, 1, 16, 1'b1));
    load_tile(make_tile(TIES, 1, 16, 1'b0));
    load_tile(make_tile(SPREAD, 1, 1, 1'b0));
    repeat (3000) @(negedge clock);
    ready_percent = 100;
    drain(20000);
    $display("output stall done, %0d tiles out", tiles_out);

    // Throughput at 4 passes back to back, one cost word per cycle as the ingest writes them
    ready_percent = 100;
    fast_load = 1'b0;
    relax_starts.delete();
    relax_cycles.delete();
    run_tiles(6, 1'b0);
    drain(20000);
    begin
      longint period;
      period = (relax_starts[5] - relax_starts[2]) / 3;
      $display("relaxation of a 4-pass tile: %0d cycles from start to last write", relax_cycles[5]);
      $display("tile period at 4 passes, back to back: %0d cycles", period);
      // 1,100 cycles at four lanes, in proportion at two
      if (period > 4096 / LANES + 76) begin
        fail($sformatf("tile period %0d over %0d cycles", period, 4096 / LANES + 76));
      end
    end

    // Core reset while the output is stalled with a beat waiting
    ready_percent = 0;
    load_tile(make_tile(SPREAD, 1, 4, 1'b1));
    while (!m_axis_tvalid) begin
      @(negedge clock);
    end
    reset_n = 1'b0;
    #0.1;
    if (m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid high during reset");
    end
    expected.delete();
    beat = 0;
    repeat (4) begin
      @(negedge clock);
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid high during reset");
      end
    end
    reset_n = 1'b1;
    ready_percent = 100;
    repeat (20) @(negedge clock);
    if (!idle || m_axis_tvalid) begin
      fail("tile survived the reset");
    end
    load_tile(make_tile(TIES, 4, 16, 1'b0));
    drain(20000);

    // Core reset in the middle of a relaxation, then a tile in each buffer
    load_tile(make_tile(SPREAD, 12, 16, 1'b0));
    repeat (random_range(100, 2500)) @(negedge clock);
    reset_n = 1'b0;
    expected.delete();
    beat = 0;
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (20) @(negedge clock);
    if (!idle || m_axis_tvalid) begin
      fail("relaxing tile survived the reset");
    end
    load_tile(make_tile(SPREAD, 4, 9, 1'b1));
    load_tile(make_tile(TIES, 1, 16, 1'b0));
    drain(20000);
    $display("reset cases done, %0d tiles out", tiles_out);

    if (failures == 0) begin
      $display("%0d tiles checked", tiles_out);
      $display("BENCH PASS");
    end else begin
      $error("%0d errors", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    $error("watchdog: %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
