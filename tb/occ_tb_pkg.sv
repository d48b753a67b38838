`timescale 1ns/1ps

package occ_tb_pkg;

  // GEOMETRY
  localparam int TILE_COLUMNS = 64;
  localparam int TILE_ROWS = 16;
  localparam int MAX_WIDTH_TILES = 32;
  localparam int MAX_FRAME_COLUMNS = TILE_COLUMNS * MAX_WIDTH_TILES;

  // REGISTER MAP
  localparam int INDEX_CONTROL = 0;
  localparam int INDEX_COMMIT = 1;
  localparam int INDEX_STATUS = 2;
  localparam int INDEX_FRAME = 3;
  localparam int INDEX_RELAX = 4;
  localparam int INDEX_CURVE0 = 5;
  localparam int INDEX_PENALTY0 = 9;
  localparam int INDEX_PENALTY1 = 10;
  localparam int INDEX_INFO = 11;
  localparam int REGISTER_COUNT = 12;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_FRAME = 8'h0C;
  localparam logic [7:0] ADDRESS_RELAX = 8'h10;
  localparam logic [7:0] ADDRESS_CURVE0 = 8'h14;
  localparam logic [7:0] ADDRESS_PENALTY0 = 8'h24;
  localparam logic [7:0] ADDRESS_PENALTY1 = 8'h28;
  localparam logic [7:0] ADDRESS_INFO = 8'h2C;

  typedef struct packed {
    logic tuser;
    logic tlast;
    logic [127:0] data;
  } input_beat_t;

  typedef struct packed {
    logic tuser;
    logic tlast;
    logic [63:0] data;
  } output_beat_t;

  typedef struct packed {
    logic [31:0] frame;
    logic [31:0] relax;
    logic [3:0][31:0] curve;
    logic [1:0][31:0] penalty;
  } configuration_t;

  typedef enum int {
    FRAMING_DISCARD,
    FRAMING_IN_FRAME,
    FRAMING_EXPECT_FIRST
  } framing_state_t;

  // ERRORS AND COUNTS
  int error_count = 0;
  int input_beats_accepted = 0;
  int input_beats_discarded = 0;
  int output_beats_checked = 0;
  int tiles_expected = 0;
  int tiles_dropped = 0;
  int frames_started = 0;
  int framing_errors_seen = 0;
  int register_reads_checked = 0;
  int reference_beats_compared = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endfunction

  // RANDOM STREAMS
  // Own generator with several streams, so that the stimulus is the same in every simulator
  // and does not depend on the order in which processes call it.
  localparam int STREAM_DATA = 0;
  localparam int STREAM_SOURCE = 1;
  localparam int STREAM_SINK = 2;
  localparam int STREAM_REGISTER = 3;
  localparam int STREAM_TEST = 4;
  localparam int STREAM_COUNT = 5;

  longint unsigned random_state [STREAM_COUNT];

  function automatic void seed_random(int unsigned seed);
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      random_state[stream] = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 1) + 64'hD1B5_4A32_D192_ED03 * (64'(stream) + 1);
      if (random_state[stream] == 0) random_state[stream] = 1;
    end
  endfunction

  function automatic int unsigned random_word(int stream);
    longint unsigned state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[stream] = state;
    return state[47:16];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  function automatic bit random_percent(int stream, int percent);
    return (random_word(stream) % 100) < percent;
  endfunction

  // CONFIGURATION FIELDS
  function automatic int width_tiles(configuration_t configuration);
    int width;
    width = int'(configuration.frame[5:0]);
    if (width < 1) width = 1;
    if (width > MAX_WIDTH_TILES) width = MAX_WIDTH_TILES;
    return width;
  endfunction

  function automatic int height_rows(configuration_t configuration);
    int height;
    height = int'(configuration.frame[26:16]);
    if (height < 1) height = 1;
    return height;
  endfunction

  function automatic int tile_rows(configuration_t configuration);
    return (height_rows(configuration) + TILE_ROWS - 1) / TILE_ROWS;
  endfunction

  function automatic int pass_count(configuration_t configuration);
    int passes;
    passes = int'(configuration.relax[3:0]);
    if (passes < 1) passes = 1;
    if (passes > 12) passes = 12;
    return passes;
  endfunction

  function automatic int curve_shift(configuration_t configuration);
    return int'(configuration.relax[11:8]);
  endfunction

  function automatic int curve_entry(configuration_t configuration, int entry);
    return int'(configuration.curve[entry / 4][8 * (entry % 4) +: 6]);
  endfunction

  function automatic int penalty_entry(configuration_t configuration, int own, int neighbour);
    if (own < 2) return int'(configuration.penalty[0][4 * (4 * own + neighbour) +: 4]);
    return int'(configuration.penalty[1][4 * (4 * (own - 2) + neighbour) +: 4]);
  endfunction

  function automatic configuration_t make_configuration(int width, int height, int passes, int shift,
                                                        logic [3:0][31:0] curve, logic [1:0][31:0] penalty);
    configuration_t configuration;
    configuration.frame = {5'd0, 11'(height), 10'd0, 6'(width)};
    configuration.relax = {20'd0, 4'(shift), 4'd0, 4'(passes)};
    configuration.curve = curve & {4{32'h3F3F_3F3F}};
    configuration.penalty = penalty;
    return configuration;
  endfunction

  // REGISTER MODEL
  logic [31:0] register_file [REGISTER_COUNT];
  configuration_t active_configuration;
  bit commit_pending = 0;
  bit framing_error = 0;
  bit tie_previous = 0;
  int revision = 0;
  int lanes = 0;

  function automatic logic [31:0] register_mask(int index);
    case (index)
      INDEX_CONTROL: return revision == 1 ? 32'h1 : 32'h0;
      INDEX_COMMIT: return 32'h1;
      INDEX_STATUS: return 32'h3;
      INDEX_FRAME: return 32'h07FF_003F;
      INDEX_RELAX: return 32'h0000_0F0F;
      5, 6, 7, 8: return 32'h3F3F_3F3F;
      INDEX_PENALTY0, INDEX_PENALTY1: return 32'hFFFF_FFFF;
      INDEX_INFO: return 32'h0000_0F0F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset_value(int index);
    case (index)
      INDEX_FRAME: return 32'h0438_001E;
      INDEX_RELAX: return 32'h0000_0208;
      5: return 32'h0C08_0400;
      6: return 32'h1C18_1410;
      7: return 32'h2C28_2420;
      8: return 32'h3C38_3430;
      INDEX_PENALTY0: return 32'h4404_4440;
      INDEX_PENALTY1: return 32'h0444_4044;
      default: return 32'h0;
    endcase
  endfunction

  function automatic configuration_t staged_configuration();
    configuration_t configuration;
    configuration.frame = register_file[INDEX_FRAME];
    configuration.relax = register_file[INDEX_RELAX];
    for (int index = 0; index < 4; index++) begin
      configuration.curve[index] = register_file[INDEX_CURVE0 + index];
    end
    configuration.penalty[0] = register_file[INDEX_PENALTY0];
    configuration.penalty[1] = register_file[INDEX_PENALTY1];
    return configuration;
  endfunction

  function automatic void reset_registers();
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      register_file[index] = register_reset_value(index);
    end
    active_configuration = staged_configuration();
    commit_pending = 0;
    framing_error = 0;
    tie_previous = 0;
  endfunction

  function automatic bit is_configuration_address(logic [7:0] address);
    int index;
    index = int'(address[7:2]);
    return index == INDEX_CONTROL || index == INDEX_COMMIT || (index >= INDEX_FRAME && index <= INDEX_PENALTY1);
  endfunction

  function automatic void register_write(logic [7:0] address, logic [31:0] data);
    int index;
    index = int'(address[7:2]);
    case (index)
      INDEX_CONTROL: begin
        register_file[INDEX_CONTROL] = data & register_mask(INDEX_CONTROL);
        tie_previous = revision == 1 && data[0];
      end
      INDEX_COMMIT: if (data[0]) commit_pending = 1;
      INDEX_STATUS: if (data[0]) framing_error = 0;
      INDEX_INFO: ;
      default: if (index < REGISTER_COUNT) register_file[index] = data & register_mask(index);
    endcase
  endfunction

  // The IDLE bit is left to the directed checks, because it depends on pipeline timing.
  function automatic logic [31:0] register_expected(logic [7:0] address);
    int index;
    index = int'(address[7:2]);
    case (index)
      INDEX_CONTROL: return register_file[INDEX_CONTROL];
      INDEX_COMMIT: return {31'd0, commit_pending};
      INDEX_STATUS: return {31'd0, framing_error};
      INDEX_INFO: return {20'd0, 4'(revision), 4'd0, 4'(lanes)};
      default: return index < REGISTER_COUNT ? register_file[index] : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_compare_mask(logic [7:0] address);
    int index;
    index = int'(address[7:2]);
    case (index)
      INDEX_CONTROL: return 32'hFFFF_FFFF;
      INDEX_STATUS: return 32'h1;
      default: return index < REGISTER_COUNT ? register_mask(index) : 32'hFFFF_FFFF;
    endcase
  endfunction

  // FRAMING MODEL
  framing_state_t framing_state = FRAMING_DISCARD;
  configuration_t frame_configuration;
  int frame_width = 1;
  int frame_height = 1;
  int frame_tile_rows = 1;
  int tile_row = 0;
  int tile_column = 0;
  int beat_in_tile = 0;
  int tile_rows_present = TILE_ROWS;

  logic [39:0] tile_costs [TILE_ROWS][TILE_COLUMNS];
  logic [35:0] tile_vectors [TILE_ROWS][TILE_COLUMNS];
  logic [35:0] above_vectors [MAX_FRAME_COLUMNS];
  logic [1:0] above_labels [MAX_FRAME_COLUMNS];

  output_beat_t expected_beats [$];

  // CASE FILE CROSS-CHECK
  bit case_active = 0;
  output_beat_t case_beats [$];
  int case_reference_index = 0;
  int case_output_index = 0;

  function automatic int rows_in_tile_row(int row_of_tiles);
    if (row_of_tiles == frame_tile_rows - 1) return frame_height - TILE_ROWS * (frame_tile_rows - 1);
    return TILE_ROWS;
  endfunction

  function automatic int signed_field(logic [8:0] field);
    return int'($signed(field));
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int vector_distance(logic [35:0] first, logic [35:0] second);
    int distance;
    distance = 0;
    for (int component = 0; component < 4; component++) begin
      distance += absolute(signed_field(first[9 * component +: 9]) - signed_field(second[9 * component +: 9]));
    end
    return distance;
  endfunction

  function automatic int edge_weight(configuration_t configuration, logic [35:0] first, logic [35:0] second);
    int index;
    index = vector_distance(first, second) >> curve_shift(configuration);
    if (index > 15) index = 15;
    return curve_entry(configuration, index);
  endfunction

  function automatic int initial_label(logic [39:0] costs);
    int best;
    best = 0;
    for (int label = 1; label < 4; label++) begin
      if (costs[10 * label +: 10] < costs[10 * best +: 10]) best = label;
    end
    return best;
  endfunction

  function automatic void flag_framing_error();
    framing_error = 1;
    framing_errors_seen++;
    if (framing_state == FRAMING_IN_FRAME && beat_in_tile > 0) tiles_dropped++;
    framing_state = FRAMING_DISCARD;
  endfunction

  function automatic void push_expected(output_beat_t beat);
    expected_beats.push_back(beat);
    if (case_active) begin
      if (case_reference_index >= case_beats.size()) begin
        report_error($sformatf("reference mismatch: scoreboard beat %0d is beyond the case file's %0d beats",
                               case_reference_index, case_beats.size()));
      end else if (beat !== case_beats[case_reference_index]) begin
        report_error($sformatf("reference mismatch at beat %0d: scoreboard %h, case file %h",
                               case_reference_index, beat, case_beats[case_reference_index]));
      end
      case_reference_index++;
      reference_beats_compared++;
    end
  endfunction

  // TILE RELAXATION
  int labels [TILE_ROWS][TILE_COLUMNS];
  int weight_up [TILE_ROWS][TILE_COLUMNS];
  int weight_left [TILE_ROWS][TILE_COLUMNS];
  int weight_right [TILE_ROWS][TILE_COLUMNS];
  int weight_down [TILE_ROWS][TILE_COLUMNS];

  function automatic void relax_tile();
    int rows;
    int base_column;
    int passes;
    int up;
    int left;
    int right;
    int down;
    int cost [4];
    int best;
    int previous;
    int penalty [4][4];
    logic [39:0] costs;
    output_beat_t beat;

    rows = tile_rows_present;
    base_column = tile_column * TILE_COLUMNS;
    passes = pass_count(frame_configuration);
    for (int own = 0; own < 4; own++) begin
      for (int neighbour = 0; neighbour < 4; neighbour++) begin
        penalty[own][neighbour] = penalty_entry(frame_configuration, own, neighbour);
      end
    end

    // initial labels and edge weights
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        labels[row][column] = initial_label(tile_costs[row][column]);
        weight_left[row][column] = column == 0 ? 0 :
            edge_weight(frame_configuration, tile_vectors[row][column], tile_vectors[row][column - 1]);
        if (row > 0) begin
          weight_up[row][column] = edge_weight(frame_configuration, tile_vectors[row][column], tile_vectors[row - 1][column]);
        end else if (tile_row == 0) begin
          weight_up[row][column] = 0;
        end else begin
          weight_up[row][column] = edge_weight(frame_configuration, tile_vectors[0][column], above_vectors[base_column + column]);
        end
      end
    end
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        weight_right[row][column] = column == TILE_COLUMNS - 1 ? 0 : weight_left[row][column + 1];
        weight_down[row][column] = row == rows - 1 ? 0 : weight_up[row + 1][column];
      end
    end

    // sequential sweeps in place
    for (int pass = 0; pass < passes; pass++) begin
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < TILE_COLUMNS; column++) begin
          up = row > 0 ? labels[row - 1][column] : int'(above_labels[base_column + column]);
          left = column > 0 ? labels[row][column - 1] : 0;
          right = column < TILE_COLUMNS - 1 ? labels[row][column + 1] : 0;
          down = row < rows - 1 ? labels[row + 1][column] : 0;
          costs = tile_costs[row][column];
          previous = labels[row][column];
          best = 0;
          for (int label = 0; label < 4; label++) begin
            cost[label] = int'(costs[10 * label +: 10])
                        + weight_up[row][column] * penalty[label][up]
                        + weight_left[row][column] * penalty[label][left]
                        + weight_right[row][column] * penalty[label][right]
                        + weight_down[row][column] * penalty[label][down];
            if (cost[label] < cost[best]) best = label;
          end
          if (tie_previous && cost[previous] == cost[best]) best = previous;
          labels[row][column] = best;
        end
      end
    end

    // tile row above for the next tile row
    if (rows == TILE_ROWS) begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        above_vectors[base_column + column] = tile_vectors[TILE_ROWS - 1][column];
        above_labels[base_column + column] = 2'(initial_label(tile_costs[TILE_ROWS - 1][column]));
      end
    end

    // output beats
    for (int row = 0; row < rows; row++) begin
      for (int half = 0; half < 2; half++) begin
        beat.tuser = tile_row == 0 && tile_column == 0 && row == 0 && half == 0;
        beat.tlast = row == rows - 1 && half == 1;
        for (int index = 0; index < 32; index++) begin
          beat.data[2 * index +: 2] = 2'(labels[row][32 * half + index]);
        end
        push_expected(beat);
      end
    end
    tiles_expected++;
  endfunction

  function automatic void start_frame();
    if (framing_state == FRAMING_IN_FRAME && beat_in_tile > 0) tiles_dropped++;
    if (commit_pending) begin
      active_configuration = staged_configuration();
      commit_pending = 0;
    end
    frame_configuration = active_configuration;
    frame_width = width_tiles(frame_configuration);
    frame_height = height_rows(frame_configuration);
    frame_tile_rows = tile_rows(frame_configuration);
    tile_row = 0;
    tile_column = 0;
    beat_in_tile = 0;
    tile_rows_present = rows_in_tile_row(0);
    framing_state = FRAMING_IN_FRAME;
    frames_started++;
  endfunction

  function automatic void accept_input_beat(input_beat_t beat);
    bit last;
    int row;
    int column;

    input_beats_accepted++;
    if (beat.tuser) begin
      start_frame();
    end else if (framing_state == FRAMING_DISCARD) begin
      input_beats_discarded++;
      return;
    end else if (framing_state == FRAMING_EXPECT_FIRST) begin
      input_beats_discarded++;
      flag_framing_error();
      return;
    end

    row = beat_in_tile / TILE_COLUMNS;
    column = beat_in_tile % TILE_COLUMNS;
    tile_costs[row][column] = beat.data[39:0];
    tile_vectors[row][column] = beat.data[75:40];
    last = beat_in_tile == TILE_COLUMNS * tile_rows_present - 1;
    if (beat.tlast != last) begin
      flag_framing_error();
      return;
    end
    beat_in_tile++;
    if (!last) return;

    relax_tile();
    beat_in_tile = 0;
    tile_column++;
    if (tile_column == frame_width) begin
      tile_column = 0;
      tile_row++;
      if (tile_row == frame_tile_rows) begin
        framing_state = FRAMING_EXPECT_FIRST;
      end else begin
        tile_rows_present = rows_in_tile_row(tile_row);
      end
    end
  endfunction

  function automatic void check_output_beat(output_beat_t beat);
    output_beat_t expected;
    if (expected_beats.size() == 0) begin
      report_error($sformatf("output beat %h with no tile pending", beat));
    end else begin
      expected = expected_beats.pop_front();
      if (beat !== expected) begin
        report_error($sformatf("output beat %0d: got tuser %b tlast %b data %h, scoreboard expects tuser %b tlast %b data %h",
                               output_beats_checked, beat.tuser, beat.tlast, beat.data,
                               expected.tuser, expected.tlast, expected.data));
      end
    end
    if (case_active) begin
      if (case_output_index >= case_beats.size()) begin
        report_error("output beat beyond the end of the case file");
      end else if (beat !== case_beats[case_output_index]) begin
        report_error($sformatf("output beat %0d differs from the case file: got %h, file %h",
                               case_output_index, beat, case_beats[case_output_index]));
      end
      case_output_index++;
    end
    output_beats_checked++;
  endfunction

  // CORE RESET
  function automatic void core_reset();
    foreach (expected_beats[index]) if (expected_beats[index].tlast) tiles_dropped++;
    if (framing_state == FRAMING_IN_FRAME && beat_in_tile > 0) tiles_dropped++;
    expected_beats.delete();
    framing_state = FRAMING_DISCARD;
    beat_in_tile = 0;
    reset_registers();
  endfunction

  function automatic logic [31:0] value_after_write(logic [7:0] address, logic [31:0] data);
    int index;
    index = int'(address[7:2]);
    case (index)
      INDEX_COMMIT: return data[0] ? 32'h1 : register_expected(address);
      INDEX_STATUS: return data[0] ? 32'h0 : register_expected(address);
      default: return index < REGISTER_COUNT && index != INDEX_INFO ? data & register_mask(index) : 32'h0;
    endcase
  endfunction

  // A read that could have landed on either side of a frame start or an error takes the
  // value that the hardware returned.
  function automatic void settle_register(int index, logic [31:0] value);
    case (index)
      INDEX_COMMIT: commit_pending = value[0];
      INDEX_STATUS: framing_error = value[0];
      INDEX_INFO: ;
      default: if (index < REGISTER_COUNT) register_file[index] = value & register_mask(index);
    endcase
  endfunction

  // STIMULUS
  input_beat_t source_queue [$];
  localparam int STYLE_SCENE = 0;
  localparam int STYLE_RANDOM = 1;
  localparam int STYLE_TIES = 2;

  input_beat_t frame_beats [$];

  function automatic logic [8:0] clamp_component(int value);
    if (value > 255) value = 255;
    if (value < -256) value = -256;
    return 9'(value);
  endfunction

  function automatic int noise(int amplitude);
    return random_range(STREAM_DATA, -amplitude, amplitude);
  endfunction

  // A scene is a background and two moving objects, each with its own motion and most likely label,
  // so that weights are low inside a region and high across its border.
  function automatic void generate_frame(configuration_t configuration, int style);
    int width;
    int height;
    int rows_of_tiles;
    int rows;
    int motion_x [3];
    int motion_y [3];
    int preferred [3];
    int left [3];
    int top [3];
    int right [3];
    int bottom [3];
    int region;
    int frame_row;
    int frame_column;
    int tie_base;
    input_beat_t beat;

    width = width_tiles(configuration);
    height = height_rows(configuration);
    rows_of_tiles = tile_rows(configuration);
    tie_base = random_range(STREAM_DATA, 0, 1000);
    for (int object = 0; object < 3; object++) begin
      motion_x[object] = random_range(STREAM_DATA, -90, 90);
      motion_y[object] = random_range(STREAM_DATA, -40, 40);
      preferred[object] = random_range(STREAM_DATA, 0, 3);
      left[object] = random_range(STREAM_DATA, 0, width * TILE_COLUMNS - 1);
      right[object] = left[object] + random_range(STREAM_DATA, 8, 120);
      top[object] = random_range(STREAM_DATA, 0, height - 1);
      bottom[object] = top[object] + random_range(STREAM_DATA, 4, 40);
    end

    for (int row_of_tiles = 0; row_of_tiles < rows_of_tiles; row_of_tiles++) begin
      rows = row_of_tiles == rows_of_tiles - 1 ? height - TILE_ROWS * (rows_of_tiles - 1) : TILE_ROWS;
      for (int tile = 0; tile < width; tile++) begin
        for (int row = 0; row < rows; row++) begin
          for (int column = 0; column < TILE_COLUMNS; column++) begin
            frame_row = row_of_tiles * TILE_ROWS + row;
            frame_column = tile * TILE_COLUMNS + column;
            beat.data = {random_word(STREAM_DATA), random_word(STREAM_DATA),
                         random_word(STREAM_DATA), random_word(STREAM_DATA)};
            case (style)
              STYLE_SCENE: begin
                region = 0;
                for (int object = 1; object < 3; object++) begin
                  if (frame_column >= left[object] && frame_column < right[object]
                      && frame_row >= top[object] && frame_row < bottom[object]) region = object;
                end
                beat.data[48:40] = clamp_component(motion_x[region] + noise(2));
                beat.data[57:49] = clamp_component(motion_y[region] + noise(2));
                beat.data[66:58] = clamp_component(-motion_x[region] + noise(2));
                beat.data[75:67] = clamp_component(-motion_y[region] + noise(2));
                for (int label = 0; label < 4; label++) begin
                  if (label == preferred[region]) beat.data[10 * label +: 10] = 10'(random_range(STREAM_DATA, 20, 380));
                  else beat.data[10 * label +: 10] = 10'(random_range(STREAM_DATA, 250, 1023));
                end
                if (random_percent(STREAM_DATA, 8)) beat.data[39:0] = {random_word(STREAM_DATA), 8'h00};
              end
              STYLE_TIES: begin
                for (int label = 0; label < 4; label++) begin
                  beat.data[10 * label +: 10] = 10'(tie_base + random_range(STREAM_DATA, 0, 1));
                end
                for (int component = 0; component < 4; component++) begin
                  beat.data[40 + 9 * component +: 9] = 9'(random_range(STREAM_DATA, -2, 2));
                end
              end
              default: ;
            endcase
            beat.tuser = row_of_tiles == 0 && tile == 0 && row == 0 && column == 0;
            beat.tlast = row == rows - 1 && column == TILE_COLUMNS - 1;
            frame_beats.push_back(beat);
          end
        end
      end
    end
  endfunction

  function automatic void send_frame_beats(int count);
    if (count < 0 || count > frame_beats.size()) count = frame_beats.size();
    for (int index = 0; index < count; index++) source_queue.push_back(frame_beats[index]);
    frame_beats.delete();
  endfunction

  function automatic configuration_t random_configuration(int max_width, int max_height, int max_passes);
    logic [3:0][31:0] curve;
    logic [1:0][31:0] penalty;
    for (int index = 0; index < 4; index++) curve[index] = random_word(STREAM_TEST);
    for (int index = 0; index < 2; index++) penalty[index] = random_word(STREAM_TEST);
    return make_configuration(random_range(STREAM_TEST, 1, max_width), random_range(STREAM_TEST, 1, max_height),
                              random_range(STREAM_TEST, 1, max_passes), random_range(STREAM_TEST, 0, 5),
                              curve, penalty);
  endfunction

  function automatic logic [3:0][31:0] default_curve();
    return {32'h3C38_3430, 32'h2C28_2420, 32'h1C18_1410, 32'h0C08_0400};
  endfunction

  function automatic logic [1:0][31:0] default_penalty();
    return {32'h0444_4044, 32'h4404_4440};
  endfunction

  function automatic configuration_t plain_configuration(int width, int height, int passes);
    return make_configuration(width, height, passes, 2, default_curve(), default_penalty());
  endfunction


  // READ CHECKS
  logic [31:0] uncertain_values [int];

  function automatic void check_read(logic [7:0] address, logic [31:0] read_data, logic [31:0] expected_before);
    logic [31:0] expected_after;
    logic [31:0] compare_mask;
    int index;
    index = int'(address[7:2]);
    expected_after = register_expected(address);
    compare_mask = register_compare_mask(address);
    if (uncertain_values.exists(index)) begin
      if (((read_data ^ expected_after) & compare_mask) != 0
          && ((read_data ^ uncertain_values[index]) & compare_mask) != 0) begin
        report_error($sformatf("read of %h gave %h, expected %h or %h", address, read_data,
                               expected_after & compare_mask, uncertain_values[index] & compare_mask));
      end
      settle_register(index, read_data);
      uncertain_values.delete(index);
    end else if (((read_data ^ expected_before) & compare_mask) != 0
                 && ((read_data ^ expected_after) & compare_mask) != 0) begin
      report_error($sformatf("read of %h gave %h, expected %h", address, read_data & compare_mask,
                             expected_after & compare_mask));
    end else if (index == INDEX_COMMIT || index == INDEX_STATUS) begin
      settle_register(index, read_data);
    end
    register_reads_checked++;
  endfunction

  function automatic logic [39:0] configuration_write(configuration_t configuration, int position);
    case (position)
      0: return {ADDRESS_FRAME, configuration.frame};
      1: return {ADDRESS_RELAX, configuration.relax};
      2, 3, 4, 5: return {ADDRESS_CURVE0 + 8'(4 * (position - 2)), configuration.curve[position - 2]};
      6: return {ADDRESS_PENALTY0, configuration.penalty[0]};
      default: return {ADDRESS_PENALTY1, configuration.penalty[1]};
    endcase
  endfunction

endpackage
