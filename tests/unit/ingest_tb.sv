`timescale 1ns/1ps

module ingest_tb;

  parameter int LANES = 4;

  localparam int LATENCY = 6;         // cycles from the registered beat to the write of the word it completes
  localparam int MAX_REPORTS = 20;
  localparam longint WATCHDOG_CYCLES = 400000;

  // CLOCK
  logic clock = 1'b0;
  always #0.5 clock = !clock;

  longint cycle = 0;
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // RANDOM NUMBERS
  // One generator for the whole bench, so that +seed alone fixes a run in any simulator.
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  function automatic bit chance(input int unsigned percent);
    return random_word() % 100 < percent;
  endfunction

  // CONFIGURATION
  typedef struct packed {
    logic [5:0]  width;
    logic [10:0] height;
    logic [3:0]  passes;
    logic [3:0]  shift;
    logic [95:0] curve;
    logic [63:0] penalty;
  } frame_config_t;

  typedef struct packed {
    logic [127:0]  data;
    logic          last;
    logic          user;
    frame_config_t settings;   // applied with a TUSER beat
  } beat_t;

  // DUT
  logic         core_reset_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tready;
  frame_config_t staged;
  frame_config_t active;
  logic         frame_start;
  logic         framing_error;
  logic         idle;
  logic         load_buffer = 1'b0;
  logic         load_allowed;
  logic         tile_loaded;
  logic [3:0]   tile_passes;
  logic [63:0]  tile_penalty;
  logic [4:0]   tile_rows_present;
  logic         tile_frame_first;
  logic [127:0] above_labels [2];
  logic         write_valid [2];
  logic         write_buffer [2];
  logic [3:0]   write_row [2];
  logic [5:0]   write_column [2];
  logic [63:0]  write_data [2];
  logic         init_write_valid;
  logic [5:0]   init_write_address;
  logic [63:0]  init_write_data;
  logic         init_write_ready = 1'b0;

  occ_ingest #(.LANES(LANES)) dut (
    .clk_core          (clock),
    .core_reset_n      (core_reset_n),
    .scan_mode         (1'b0),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tready     (s_axis_tready),
    .cfg_width_tiles   (active.width),
    .cfg_height_rows   (active.height),
    .cfg_passes        (active.passes),
    .cfg_curve_shift   (active.shift),
    .cfg_curve         (active.curve),
    .cfg_penalty       (active.penalty),
    .frame_start       (frame_start),
    .framing_error     (framing_error),
    .idle              (idle),
    .load_buffer       (load_buffer),
    .load_allowed      (load_allowed),
    .tile_loaded       (tile_loaded),
    .tile_passes       (tile_passes),
    .tile_penalty      (tile_penalty),
    .tile_rows_present (tile_rows_present),
    .tile_frame_first  (tile_frame_first),
    .above_labels_0    (above_labels[0]),
    .above_labels_1    (above_labels[1]),
    .write_a_valid     (write_valid[0]),
    .write_a_buffer    (write_buffer[0]),
    .write_a_row       (write_row[0]),
    .write_a_column    (write_column[0]),
    .write_a_data      (write_data[0]),
    .write_b_valid     (write_valid[1]),
    .write_b_buffer    (write_buffer[1]),
    .write_b_row       (write_row[1]),
    .write_b_column    (write_column[1]),
    .write_b_data      (write_data[1]),
    .init_write_valid  (init_write_valid),
    .init_write_address(init_write_address),
    .init_write_data   (init_write_data),
    .init_write_ready  (init_write_ready)
  );

  // REFERENCE FUNCTIONS
  function automatic int signed component(input logic [35:0] vectors, input int index);
    logic [8:0] field;
    field = vectors[9*index +: 9];
    return field[8] ? int'(field) - 512 : int'(field);
  endfunction

  function automatic logic [5:0] edge_weight(input logic [35:0] first, input logic [35:0] second,
                                             input frame_config_t settings);
    int distance;
    int index;
    distance = 0;
    for (int k = 0; k < 4; k++) begin
      int difference;
      difference = component(first, k) - component(second, k);
      distance += (difference < 0) ? -difference : difference;
    end
    index = distance >> settings.shift;
    if (index > 15) begin
      index = 15;
    end
    return settings.curve[6*index +: 6];
  endfunction

  function automatic logic [1:0] lowest_label(input logic [39:0] terms);
    int best;
    best = 0;
    for (int label = 1; label < 4; label++) begin
      if (terms[10*label +: 10] < terms[10*best +: 10]) begin
        best = label;
      end
    end
    return 2'(best);
  endfunction

  function automatic int rows_in_tile_row(input frame_config_t settings, input int tile_row);
    int remaining;
    remaining = int'(settings.height) - 16 * tile_row;
    return (remaining > 16) ? 16 : remaining;
  endfunction

  function automatic bit held_back(input int row, input int rows_present);
    return (row % LANES) == LANES - 1 && row != rows_present - 1;
  endfunction

  // CONFIGURATION REGISTERS
  // The active set follows the staged one at each frame start, as the register block does.
  frame_config_t reset_config;

  initial begin
    reset_config.width = 6'd30;
    reset_config.height = 11'd1080;
    reset_config.passes = 4'd8;
    reset_config.shift = 4'd2;
    for (int k = 0; k < 16; k++) begin
      reset_config.curve[6*k +: 6] = 6'(4 * k);
    end
    for (int own = 0; own < 4; own++) begin
      for (int other = 0; other < 4; other++) begin
        reset_config.penalty[4*(4*own+other) +: 4] = (own == other) ? 4'd0 : 4'd4;
      end
    end
    active = reset_config;
    staged = reset_config;
  end

  always @(posedge clock) begin
    if (!core_reset_n) begin
      active <= reset_config;
    end else if (frame_start) begin
      active <= staged;
    end
  end

  // SOURCE
  beat_t stream [$];
  int gap_mode = 0;
  int gap = 0;

  function automatic int next_gap();
    case (gap_mode)
      0: return 0;
      1: return chance(35) ? pick(1, 3) : 0;
      default: return chance(3) ? pick(1, 150) : (chance(20) ? 1 : 0);
    endcase
  endfunction

  always @(posedge clock) begin
    if (!s_axis_tvalid || s_axis_tready) begin
      if (gap > 0) begin
        gap--;
        s_axis_tvalid <= 1'b0;
      end else if (stream.size() > 0) begin
        beat_t beat;
        beat = stream.pop_front();
        s_axis_tdata <= beat.data;
        s_axis_tlast <= beat.last;
        s_axis_tuser <= beat.user;
        s_axis_tvalid <= 1'b1;
        if (beat.user) begin
          staged <= beat.settings;
        end
        gap = next_gap();
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tlast <= 1'b0;
        s_axis_tuser <= 1'b0;
      end
    end
  end

  // SEQUENCER AND LABEL PLANE
  localparam int FREE = 0;
  localparam int LOADED = 1;
  localparam int RELAXING = 2;

  int buffer_state [2] = '{FREE, FREE};
  logic load_block = 1'b0;
  int relax_mode = 0;
  int ready_mode = 0;
  int block_percent = 5;
  int relax_timer = 0;
  int relax_buffer = 0;
  int relax_queue [$];
  logic [127:0] above_snapshot [2];
  bit above_checked [2] = '{0, 0};

  assign load_allowed = buffer_state[load_buffer] == FREE && !load_block;

  function automatic int relax_time();
    case (relax_mode)
      0: return pick(0, 4);
      1: return pick(0, 300);
      default: return chance(25) ? pick(500, 1500) : pick(0, 80);
    endcase
  endfunction

  function automatic logic next_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return chance(60);
      default: return chance(3);
    endcase
  endfunction

  // SCOREBOARD STATE
  logic [63:0] bank_word [2][16][64];
  int          bank_count [2][16][64];
  logic [63:0] label_word [2][32];
  int          label_count [2][32];
  longint      beat_time [16][64];
  bit          beat_known [16][64];

  // framing reference
  bit            model_discarding = 1;
  bit            model_awaiting = 0;
  bit            model_tile_open = 0;
  int            model_count = 0;
  int            model_tile_row = 0;
  int            model_tile_index = 0;
  int            model_buffer = 0;
  int            model_rows = 16;
  frame_config_t frame_settings;
  logic [39:0]   tile_terms [16][64];
  logic [35:0]   tile_vectors [16][64];
  logic [35:0]   above_vectors [2048];
  logic [1:0]    above_label [2048];

  // tile waiting for tile_loaded
  bit            expected_pending = 0;
  int            expected_rows;
  bit            expected_frame_first;
  bit            expected_has_above;
  int            expected_buffer;
  frame_config_t expected_settings;
  logic [63:0]   expected_words [16][64];
  logic [63:0]   expected_labels [32];
  logic [127:0]  expected_above;

  // memory accesses by due cycle
  typedef struct {
    bit          write;
    bit          row_fifteen;
    logic [10:0] address;
    logic [37:0] data;
  } above_access_t;

  above_access_t above_due [longint];
  bit          previous_read_expected = 0;
  logic [5:0]  previous_address_expected;
  int          previous_writes = 0;
  bit          error_expected = 0;

  // statistics
  int tiles_loaded = 0;
  int tiles_expected = 0;
  int errors_seen = 0;
  int errors_expected = 0;
  int frames_started = 0;
  int held_back_words = 0;
  int row_end_alone = 0;
  int label_stalls = 0;
  int start_stalls = 0;
  int beats_accepted = 0;
  int discard_cycles = 0;     // cycles in a row with only discarded beats since the last tile
  int discard_idle_checks = 0;
  bit pending_beat = 0;
  logic [127:0] pending_data;
  logic pending_last;
  logic pending_user;
  frame_config_t pending_settings;
  longint last_beat_time = 0;

  task automatic forget_tile();
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 64; c++) begin
        beat_known[r][c] = 0;
      end
    end
  endtask

  task automatic clear_buffer(input int buffer);
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 64; c++) begin
        bank_count[buffer][r][c] = 0;
      end
    end
    for (int w = 0; w < 32; w++) begin
      label_count[buffer][w] = 0;
    end
    previous_writes = 0;
  endtask

  task automatic framing_fault();
    errors_expected++;
    error_expected = 1;
    model_discarding = 1;
    model_tile_open = 0;
    model_count = 0;
    forget_tile();
  endtask

  // Expected words, labels and above labels of the tile just completed.
  task automatic finish_tile();
    int rows;
    int base;
    logic [5:0] up [16][64];
    logic [5:0] left [16][64];
    rows = rows_in_tile_row(frame_settings, model_tile_row);
    base = 64 * model_tile_index;
    expected_rows = rows;
    expected_frame_first = model_tile_row == 0 && model_tile_index == 0;
    expected_has_above = model_tile_row != 0;
    expected_buffer = model_buffer;
    expected_settings = frame_settings;

    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < 64; c++) begin
        if (r > 0) begin
          up[r][c] = edge_weight(tile_vectors[r][c], tile_vectors[r-1][c], frame_settings);
        end else if (expected_has_above) begin
          up[r][c] = edge_weight(tile_vectors[r][c], above_vectors[base+c], frame_settings);
        end else begin
          up[r][c] = 6'd0;
        end
        left[r][c] = (c > 0) ? edge_weight(tile_vectors[r][c], tile_vectors[r][c-1], frame_settings) : 6'd0;
      end
    end

    for (int r = 0; r < rows; r++) begin
      for (int c = 0; c < 64; c++) begin
        logic [5:0] right;
        logic [5:0] down;
        right = (c < 63) ? left[r][c+1] : 6'd0;
        down = held_back(r, rows) ? up[r+1][c] : 6'd0;
        expected_words[r][c] = {down, right, left[r][c], up[r][c], tile_terms[r][c]};
      end
      for (int h = 0; h < 2; h++) begin
        for (int i = 0; i < 32; i++) begin
          expected_labels[2*r+h][2*i +: 2] = lowest_label(tile_terms[r][32*h+i]);
        end
      end
    end

    for (int c = 0; c < 64; c++) begin
      expected_above[2*c +: 2] = expected_has_above ? above_label[base+c] : 2'd0;
    end
    if (rows == 16) begin
      for (int c = 0; c < 64; c++) begin
        above_vectors[base+c] = tile_vectors[15][c];
        above_label[base+c] = lowest_label(tile_terms[15][c]);
      end
    end

    expected_pending = 1;
    tiles_expected++;
    model_tile_index++;
    if (model_tile_index == int'(frame_settings.width)) begin
      model_tile_index = 0;
      model_tile_row++;
      if (16 * model_tile_row >= int'(frame_settings.height)) begin
        model_awaiting = 1;
      end
    end
  endtask

  task automatic schedule_above(input longint due, input above_access_t access);
    if (above_due.exists(due)) begin
      fail("two above-store accesses fall in one cycle");
    end
    above_due[due] = access;
  endtask

  // A beat leaving the input register at this edge, judged as the contract's framing rules say.
  task automatic take_beat(input logic [127:0] data, input logic last, input logic user,
                           input frame_config_t settings);
    int rows;
    bit tile_last;
    int r;
    int c;
    bit after_held_back;
    above_access_t access;

    if (user) begin
      frames_started++;
      frame_settings = settings;
      model_discarding = 0;
      model_awaiting = 0;
      model_tile_open = 0;
      model_count = 0;
      model_tile_row = 0;
      model_tile_index = 0;
    end else if (model_discarding) begin
      return;
    end else if (model_awaiting) begin
      framing_fault();
      return;
    end

    rows = rows_in_tile_row(frame_settings, model_tile_row);
    tile_last = model_count == 64 * rows - 1;
    if (last != tile_last) begin
      framing_fault();
      return;
    end

    if (model_count == 0) begin
      model_buffer = int'(load_buffer);
      model_rows = rows;
      clear_buffer(model_buffer);
      forget_tile();
    end
    r = model_count / 64;
    c = model_count % 64;
    tile_terms[r][c] = data[39:0];
    tile_vectors[r][c] = data[75:40];
    beat_time[r][c] = cycle;
    beat_known[r][c] = 1;

    after_held_back = r % LANES == 0 && r != 0;
    access.address = 11'(64 * model_tile_index + c);
    access.data = {lowest_label(data[39:0]), data[75:40]};
    if (held_back(r, rows) || after_held_back || (r == 0 && model_tile_row != 0)) begin
      access.write = held_back(r, rows);
      access.row_fifteen = 0;
      schedule_above(cycle, access);
    end
    if (r == 15) begin
      access.write = 1;
      access.row_fifteen = 1;
      schedule_above(cycle + 1, access);
    end
    previous_read_expected = r != 0;
    previous_address_expected = 6'(c);

    model_count++;
    model_tile_open = 1;
    if (tile_last) begin
      model_tile_open = 0;
      model_count = 0;
      finish_tile();
    end
  endtask

  // A cost word from either channel, checked for its buffer, bank, timing and channel.
  task automatic record_word(input int channel, input logic buffer, input logic [3:0] row,
                             input logic [5:0] column, input logic [63:0] data);
    int r;
    int c;
    longint due;
    r = int'(row);
    c = int'(column);
    if (buffer_state[buffer] != FREE) begin
      fail($sformatf("channel %0d writes buffer %0d while it is not free", channel, buffer));
    end
    if (int'(buffer) != model_buffer) begin
      fail($sformatf("channel %0d writes buffer %0d, tile loads %0d", channel, buffer, model_buffer));
    end
    if (channel == 0) begin
      if (held_back(r, model_rows)) begin
        fail($sformatf("held-back word (%0d,%0d) on channel a", r, c));
      end
      if (c < 63) begin
        due = beat_known[r][c+1] ? beat_time[r][c+1] + longint'(LATENCY) : -1;
      end else begin
        due = beat_known[r][c] ? beat_time[r][c] + longint'(LATENCY) + 1 : -1;
        if (beat_known[r][c] && last_beat_time == beat_time[r][c]) begin
          row_end_alone++;
        end
      end
    end else begin
      if (!held_back(r, model_rows)) begin
        fail($sformatf("word (%0d,%0d) of a row that is not held back on channel b", r, c));
      end
      held_back_words++;
      due = (r < 15 && beat_known[r+1][c]) ? beat_time[r+1][c] + longint'(LATENCY) : -1;
    end
    if (due != cycle) begin
      fail($sformatf("channel %0d word (%0d,%0d) written at %0d, expected at %0d", channel, r, c, cycle, due));
    end
    bank_word[buffer][r][c] = data;
    bank_count[buffer][r][c]++;
  endtask

  task automatic check_tile();
    int buffer;
    buffer = expected_buffer;
    if (int'(load_buffer) != buffer) begin
      fail($sformatf("tile_loaded for buffer %0d while buffer %0d loads", buffer, load_buffer));
    end
    if (int'(tile_rows_present) != expected_rows) begin
      fail($sformatf("tile_rows_present %0d, expected %0d", tile_rows_present, expected_rows));
    end
    if (tile_frame_first !== expected_frame_first) begin
      fail("tile_frame_first wrong");
    end
    if (tile_passes !== expected_settings.passes || tile_penalty !== expected_settings.penalty) begin
      fail("tile descriptor does not carry the frame's passes and penalty");
    end
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 64; c++) begin
        if (r < expected_rows) begin
          if (bank_count[buffer][r][c] != 1) begin
            fail($sformatf("word (%0d,%0d) written %0d times", r, c, bank_count[buffer][r][c]));
          end else if (bank_word[buffer][r][c] !== expected_words[r][c]) begin
            fail($sformatf("word (%0d,%0d) is %h, expected %h", r, c, bank_word[buffer][r][c], expected_words[r][c]));
          end
        end else if (bank_count[buffer][r][c] != 0) begin
          fail($sformatf("word (%0d,%0d) written past the present rows", r, c));
        end
      end
    end
    for (int w = 0; w < 32; w++) begin
      if (w < 2 * expected_rows) begin
        if (label_count[buffer][w] != 1) begin
          fail($sformatf("label word %0d written %0d times", w, label_count[buffer][w]));
        end else if (label_word[buffer][w] !== expected_labels[w]) begin
          fail($sformatf("label word %0d is %h, expected %h", w, label_word[buffer][w], expected_labels[w]));
        end
      end else if (label_count[buffer][w] != 0) begin
        fail($sformatf("label word %0d written past the present rows", w));
      end
    end
    if (expected_has_above && above_labels[buffer] !== expected_above) begin
      fail($sformatf("above labels of buffer %0d are %h, expected %h", buffer, above_labels[buffer], expected_above));
    end
    if (previous_writes != 64 * expected_rows) begin
      fail($sformatf("previous-row store written %0d times, expected %0d", previous_writes, 64 * expected_rows));
    end
    above_snapshot[buffer] = above_labels[buffer];
    above_checked[buffer] = expected_has_above;
  endtask

  // SCOREBOARD
  logic accepted;
  assign accepted = s_axis_tvalid && s_axis_tready;

  always @(posedge clock) begin
    cycle++;

    if (!core_reset_n) begin
      if (s_axis_tready !== 1'b0) begin
        fail("tready high during reset");
      end
      model_discarding = 1;
      model_awaiting = 0;
      model_tile_open = 0;
      model_count = 0;
      if (expected_pending) begin
        tiles_expected--;
      end
      expected_pending = 0;
      above_due.delete();
      previous_read_expected = 0;
      error_expected = 0;
      pending_beat = 0;
      discard_cycles = 0;
      forget_tile();
      relax_queue.delete();
      relax_timer = 0;
      buffer_state <= '{FREE, FREE};
      load_buffer <= 1'b0;
      above_checked = '{0, 0};
    end else begin
      // status pulses
      if (frame_start !== (accepted && s_axis_tuser)) begin
        fail("frame_start does not match the accepted TUSER beat");
      end
      if (framing_error !== error_expected) begin
        fail($sformatf("framing_error is %b, expected %b", framing_error, error_expected));
      end
      if (framing_error === 1'b1) begin
        errors_seen++;
      end
      error_expected = 0;
      if ((model_tile_open || expected_pending) && idle !== 1'b0) begin
        fail("idle high with a tile in progress");
      end

      // cost-bank writes
      for (int channel = 0; channel < 2; channel++) begin
        if (write_valid[channel] === 1'b1) begin
          record_word(channel, write_buffer[channel], write_row[channel], write_column[channel], write_data[channel]);
        end else if (write_valid[channel] !== 1'b0) begin
          fail("write valid unknown");
        end
      end
      if (write_valid[0] && write_valid[1]
          && {write_buffer[0], write_row[0][1:0]} == {write_buffer[1], write_row[1][1:0]}) begin
        fail("both channels address one bank");
      end

      // label plane
      if (init_write_valid && init_write_ready) begin
        int buffer;
        int word;
        buffer = int'(init_write_address[5]);
        word = int'(init_write_address[4:0]);
        if (buffer != model_buffer) begin
          fail($sformatf("label word for buffer %0d, tile loads %0d", buffer, model_buffer));
        end
        if (buffer_state[buffer] != FREE) begin
          fail("label word for a buffer that is not free");
        end
        label_word[buffer][word] = init_write_data;
        label_count[buffer][word]++;
      end else if (init_write_valid !== 1'b0 && init_write_valid !== 1'b1) begin
        fail("init_write_valid unknown");
      end

      // previous-row store writes, counted before a new tile clears the count
      if (dut.previous_store.write_enable === 1'b1) begin
        previous_writes++;
        if (dut.previous_store.read_enable === 1'b1
            && dut.previous_store.read_address === dut.previous_store.write_address) begin
          fail("previous-row store read and write of one word in one cycle");
        end
      end else if (dut.previous_store.write_enable !== 1'b0) begin
        fail("previous-row store write enable unknown");
      end

      // tile completion
      if (tile_loaded === 1'b1) begin
        if (!expected_pending) begin
          fail("tile_loaded without a complete tile");
        end else begin
          check_tile();
          expected_pending = 0;
          tiles_loaded++;
          buffer_state[load_buffer] <= LOADED;
          relax_queue.push_back(int'(load_buffer));
          load_buffer <= !load_buffer;
        end
      end else if (tile_loaded !== 1'b0) begin
        fail("tile_loaded unknown");
      end

      // registered beat
      if (pending_beat) begin
        take_beat(pending_data, pending_last, pending_user, pending_settings);
        last_beat_time = cycle;
        pending_beat = 0;
      end

      // Discarded beats leave the unit idle once a dropped tile has drained, which takes under
      // eight cycles.
      if (model_discarding && !model_tile_open && !expected_pending) begin
        discard_cycles++;
      end else begin
        discard_cycles = 0;
      end
      if (discard_cycles > 8) begin
        discard_idle_checks++;
        if (idle !== 1'b1) begin
          fail("idle low while beats are discarded");
        end
      end

      // memories
      if (above_due.exists(cycle)) begin
        above_access_t access;
        access = above_due[cycle];
        above_due.delete(cycle);
        if (dut.above_store.enable !== 1'b1) begin
          fail("above store access missing");
        end else if (dut.above_store.write_enable !== 1'(access.write)
                     || dut.above_store.address !== access.address) begin
          fail("above store access wrong");
        end else if (access.row_fifteen && dut.above_store.write_data[37:0] !== access.data) begin
          fail("above store row-15 entry wrong");
        end else if (access.write && dut.above_store.write_data[35:0] !== access.data[35:0]) begin
          fail("above store vectors wrong");
        end
      end else if (dut.above_store.enable !== 1'b0) begin
        fail("above store accessed with no access due");
      end
      if (dut.previous_store.read_enable !== 1'(previous_read_expected)) begin
        fail("previous-row store read enable wrong");
      end else if (previous_read_expected && dut.previous_store.read_address !== previous_address_expected) begin
        fail("previous-row store read address wrong");
      end
      previous_read_expected = 0;

      // input beats
      if (s_axis_tvalid && !s_axis_tready && model_tile_open) begin
        label_stalls++;
      end
      if (s_axis_tvalid && !s_axis_tready && !model_tile_open && !expected_pending && !load_allowed) begin
        start_stalls++;
      end
      if (accepted) begin
        beats_accepted++;
        if (expected_pending) begin
          fail("beat accepted before the previous tile was loaded");
        end
        if (!model_tile_open && !load_allowed) begin
          fail("beat accepted at a tile start without load_allowed");
        end
        pending_beat = 1;
        pending_data = s_axis_tdata;
        pending_last = s_axis_tlast;
        pending_user = s_axis_tuser;
        pending_settings = staged;
      end

      // relaxation of loaded buffers
      if (relax_timer > 0) begin
        relax_timer--;
        if (relax_timer == 0) begin
          if (above_checked[relax_buffer] && above_labels[relax_buffer] !== above_snapshot[relax_buffer]) begin
            fail("above labels changed while their buffer relaxed");
          end
          buffer_state[relax_buffer] <= FREE;
        end
      end else if (relax_queue.size() > 0) begin
        relax_buffer = relax_queue.pop_front();
        relax_timer = relax_time() + 1;
        buffer_state[relax_buffer] <= RELAXING;
      end
    end

    init_write_ready <= next_ready();
    load_block <= chance(block_percent);
  end

  // WATCHDOG
  always @(posedge clock) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog expired");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // STIMULUS
  logic [35:0] recent_vectors = '0;

  function automatic logic [35:0] random_vectors();
    logic [35:0] vectors;
    int choice;
    choice = int'(pick(0, 99));
    for (int k = 0; k < 4; k++) begin
      int value;
      if (choice < 55) begin
        value = component(recent_vectors, k) + int'(pick(0, 16)) - 8;
      end else if (choice < 80) begin
        value = int'(pick(0, 32)) - 16;
      end else if (choice < 95) begin
        value = int'(pick(0, 511)) - 256;
      end else begin
        value = chance(50) ? 255 : -256;
      end
      if (value > 255) begin
        value = 255;
      end
      if (value < -256) begin
        value = -256;
      end
      vectors[9*k +: 9] = 9'(value);
    end
    recent_vectors = vectors;
    return vectors;
  endfunction

  function automatic logic [39:0] random_terms();
    logic [39:0] terms;
    int choice;
    choice = int'(pick(0, 99));
    for (int label = 0; label < 4; label++) begin
      if (choice < 45) begin
        terms[10*label +: 10] = 10'(pick(0, 1023));
      end else if (choice < 80) begin
        terms[10*label +: 10] = 10'(pick(0, 2));
      end else begin
        terms[10*label +: 10] = 10'(pick(1020, 1023));
      end
    end
    return terms;
  endfunction

  function automatic beat_t block_beat(input logic last, input logic user, input frame_config_t settings);
    beat_t beat;
    beat.data = {random_word(), random_word(), random_word(), random_word()};
    beat.data[39:0] = random_terms();
    beat.data[75:40] = random_vectors();
    beat.last = last;
    beat.user = user;
    beat.settings = settings;
    return beat;
  endfunction

  function automatic frame_config_t random_settings(input int width, input int height);
    frame_config_t settings;
    settings.width = 6'(width);
    settings.height = 11'(height);
    settings.passes = 4'(pick(1, 12));
    settings.shift = chance(25) ? 4'(pick(0, 15)) : 4'(pick(0, 4));
    settings.curve = {random_word(), random_word(), random_word()};
    settings.penalty = {random_word(), random_word()};
    return settings;
  endfunction

  localparam int NORMAL = 0;
  localparam int CUT = 1;            // stop inside a tile, the next frame's TUSER follows
  localparam int EARLY_LAST = 2;     // TLAST on a beat before the tile's last
  localparam int MISSING_LAST = 3;   // no TLAST on the tile's last beat

  // Beats of one frame; a fault or cut stops it at tile stop_tile, beat stop_beat.
  task automatic push_frame(input int width, input int height, input int kind = NORMAL,
                            input int stop_tile = 0, input int stop_beat = 0);
    frame_config_t settings;
    int tile_rows;
    int tile;
    settings = random_settings(width, height);
    tile_rows = (height + 15) / 16;
    tile = 0;
    for (int tile_row = 0; tile_row < tile_rows; tile_row++) begin
      int rows;
      rows = rows_in_tile_row(settings, tile_row);
      for (int index = 0; index < width; index++) begin
        for (int count = 0; count < 64 * rows; count++) begin
          bit last;
          bit first;
          last = count == 64 * rows - 1;
          first = tile_row == 0 && index == 0 && count == 0;
          if (tile == stop_tile && kind == CUT && count == stop_beat) begin
            return;
          end
          if (tile == stop_tile && kind == EARLY_LAST && count == stop_beat) begin
            stream.push_back(block_beat(1'b1, first, settings));
            return;
          end
          if (tile == stop_tile && kind == MISSING_LAST && last) begin
            stream.push_back(block_beat(1'b0, first, settings));
            return;
          end
          stream.push_back(block_beat(last, first, settings));
        end
        tile++;
      end
    end
  endtask

  task automatic push_garbage(input int count, input int last_percent = 12);
    for (int k = 0; k < count; k++) begin
      stream.push_back(block_beat(1'(chance(last_percent)), 1'b0, reset_config));
    end
  endtask

  task automatic randomize_traffic();
    gap_mode = pick(0, 2);
    relax_mode = pick(0, 2);
    ready_mode = pick(0, 2);
    block_percent = chance(50) ? 5 : 50;
  endtask

  task automatic drain(input string name);
    longint start;
    start = cycle;
    while (stream.size() > 0 || s_axis_tvalid) begin
      @(posedge clock);
    end
    repeat (3) @(posedge clock);
    while (!(idle === 1'b1 && !expected_pending)) begin
      @(posedge clock);
      if (cycle - start > 100000) begin
        fail($sformatf("%s did not drain", name));
        return;
      end
    end
    $display("%s: done at cycle %0d, %0d tiles loaded, %0d framing errors", name, cycle, tiles_loaded, errors_seen);
  endtask

  task automatic core_reset(input int cycles);
    core_reset_n <= 1'b0;
    repeat (cycles) @(posedge clock);
    core_reset_n <= 1'b1;
  endtask

  task automatic check_counts(input string name, input int tiles, input int errors);
    if (tiles_expected != tiles) begin
      fail($sformatf("%s: model completed %0d tiles, the scenario has %0d", name, tiles_expected, tiles));
    end
    if (errors_expected != errors) begin
      fail($sformatf("%s: model saw %0d framing errors, the scenario has %0d", name, errors_expected, errors));
    end
    if (tiles_loaded != tiles_expected) begin
      fail($sformatf("%s: %0d tiles loaded, %0d expected", name, tiles_loaded, tiles_expected));
    end
    if (errors_seen != errors_expected) begin
      fail($sformatf("%s: %0d framing errors seen, %0d expected", name, errors_seen, errors_expected));
    end
  endtask

  initial begin
    int tiles;
    int errors;
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = {32'(seed), 32'h6d2b_79f5} ^ random_state;
    end
    $display("LANES %0d", LANES);
    tiles = 0;
    errors = 0;

    // reset, then beats without TUSER are dropped quietly
    repeat (5) @(posedge clock);
    core_reset_n <= 1'b1;
    randomize_traffic();
    push_garbage(40);
    drain("garbage after reset");
    check_counts("garbage after reset", tiles, errors);

    // whole frames
    randomize_traffic();
    push_frame(1, 32);
    tiles += 2;
    push_frame(3, 32);
    tiles += 6;
    drain("frames 1 and 3 tiles wide");
    check_counts("frames 1 and 3 tiles wide", tiles, errors);

    randomize_traffic();
    push_frame(3, 24);
    tiles += 6;
    push_frame(2, 17);
    tiles += 4;
    push_frame(1, 1);
    tiles += 1;
    drain("short last tile rows");
    check_counts("short last tile rows", tiles, errors);

    // back to back with the label plane stalled
    gap_mode = 0;
    relax_mode = 0;
    ready_mode = 2;
    push_frame(2, 20);
    tiles += 4;
    drain("label plane stalls");
    check_counts("label plane stalls", tiles, errors);

    // TLAST too early, then recovery, with the label plane and load_allowed mostly held off
    randomize_traffic();
    ready_mode = 2;
    block_percent = 50;
    push_frame(2, 32, EARLY_LAST, 1, pick(0, 1022));
    tiles += 1;
    errors += 1;
    push_garbage(70);
    push_frame(1, 16);
    tiles += 1;
    drain("early TLAST");
    check_counts("early TLAST", tiles, errors);

    // TLAST missing on a tile's last beat
    randomize_traffic();
    push_frame(3, 16, MISSING_LAST, 2);
    tiles += 2;
    errors += 1;
    push_garbage(10);
    push_frame(1, 16);
    tiles += 1;
    drain("missing TLAST");
    check_counts("missing TLAST", tiles, errors);

    // TUSER missing where a frame must start
    randomize_traffic();
    push_frame(1, 16);
    tiles += 1;
    push_garbage(5, 0);
    errors += 1;
    push_frame(1, 18);
    tiles += 2;
    drain("missing TUSER");
    check_counts("missing TUSER", tiles, errors);

    // TUSER inside a tile cuts it without an error, also while a label word waits
    randomize_traffic();
    ready_mode = 2;
    push_frame(2, 32, CUT, 2, pick(1, 1023));
    tiles += 2;
    push_frame(1, 32, CUT, 0, 64 * pick(1, 14) + 33);
    push_frame(2, 32, CUT, 1, 64 * pick(0, 14) + 34);
    tiles += 1;
    push_frame(3, 16, CUT, 1, 0);
    tiles += 1;
    push_frame(2, 16);
    tiles += 2;
    drain("TUSER inside a tile");
    check_counts("TUSER inside a tile", tiles, errors);

    // TUSER and TLAST on one beat: the frame starts and is dropped at once
    randomize_traffic();
    push_frame(1, 16, EARLY_LAST, 0, 0);
    errors += 1;
    push_garbage(20);
    push_frame(1, 16);
    tiles += 1;
    drain("TUSER with TLAST");
    check_counts("TUSER with TLAST", tiles, errors);

    // core reset in mid tile, the source carries on with the frame
    randomize_traffic();
    begin
      int target;
      target = beats_accepted + int'(pick(100, 1900));
      push_frame(2, 32);
      while (beats_accepted < target) begin
        @(posedge clock);
      end
      core_reset(pick(4, 8));
      tiles = tiles_expected;
    end
    push_frame(3, 17);
    tiles += 6;
    drain("core reset in mid tile");
    check_counts("core reset in mid tile", tiles, errors);

    // frames of random size
    for (int frame = 0; frame < 3; frame++) begin
      int width;
      int height;
      randomize_traffic();
      width = pick(1, 3);
      height = pick(1, 40);
      push_frame(width, height);
      tiles += width * ((height + 15) / 16);
    end
    drain("random frames");
    check_counts("random frames", tiles, errors);

    // wide frame to reach every frame column
    randomize_traffic();
    gap_mode = 0;
    push_frame(32, 17);
    tiles += 64;
    drain("32 tiles wide");
    check_counts("32 tiles wide", tiles, errors);

    $display("beats %0d, frames %0d, tiles %0d, framing errors %0d", beats_accepted, frames_started, tiles_loaded, errors_seen);
    $display("held-back words %0d, row ends with no beat behind %0d, label stalls %0d, tile start stalls %0d",
             held_back_words, row_end_alone, label_stalls, start_stalls);
    if (row_end_alone == 0) begin
      fail("no row ended with the source idle");
    end
    if (held_back_words == 0) begin
      fail("no held-back word was written");
    end
    if (discard_idle_checks == 0) begin
      fail("idle never checked while beats were discarded");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
