`timescale 1ns/1ps

module regs_tb;

  parameter int LANES = 4;

  // CLOCKS
  realtime core_period = 1.0;
  realtime reg_period = 9.871;
  realtime reg_jitter = 0.05;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always #(core_period / 2.0) clk_core = ~clk_core;

  // The register clock drifts against the core clock by a random amount every half period.
  initial begin
    realtime half_period;
    int jitter_step;
    #(3.217);
    forever begin
      jitter_step = $urandom_range(0, 200);
      half_period = reg_period / 2.0 + reg_jitter * (jitter_step - 100) / 100.0;
      #(half_period);
      clk_reg = ~clk_reg;
    end
  end

  // RESETS
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic core_reset_n;
  logic reg_reset_n;
  logic reg_reset_core_n;

  occ_reset_sync core_reset_sync (
    .clock      (clk_core),
    .reset_in_n (rst_core_n),
    .scan_mode  (1'b0),
    .reset_out_n(core_reset_n)
  );

  occ_reset_sync reg_reset_sync (
    .clock      (clk_reg),
    .reset_in_n (rst_reg_n),
    .scan_mode  (1'b0),
    .reset_out_n(reg_reset_n)
  );

  occ_reset_sync reg_reset_core_sync (
    .clock      (clk_core),
    .reset_in_n (rst_reg_n),
    .scan_mode  (1'b0),
    .reset_out_n(reg_reset_core_n)
  );

  // DEVICE UNDER TEST
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        frame_start;
  logic        framing_error;
  logic        idle = 1'b0;
  logic [5:0]  cfg_width_tiles;
  logic [10:0] cfg_height_rows;
  logic [3:0]  cfg_passes;
  logic [3:0]  cfg_curve_shift;
  logic [95:0] cfg_curve;
  logic [63:0] cfg_penalty;

  occ_regs #(.LANES(LANES)) dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .core_reset_n    (core_reset_n),
    .reg_reset_n     (reg_reset_n),
    .reg_reset_core_n(reg_reset_core_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .frame_start     (frame_start),
    .framing_error   (framing_error),
    .idle            (idle),
    .cfg_width_tiles (cfg_width_tiles),
    .cfg_height_rows (cfg_height_rows),
    .cfg_passes      (cfg_passes),
    .cfg_curve_shift (cfg_curve_shift),
    .cfg_curve       (cfg_curve),
    .cfg_penalty     (cfg_penalty)
  );

  // ERROR COUNTING
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endfunction

  // REFERENCE MODEL
  typedef struct {
    logic [5:0]  width;
    logic [10:0] height;
    logic [3:0]  passes;
    logic [3:0]  curve_shift;
    logic [5:0]  curve [16];
    logic [3:0]  penalty [4][4];
  } config_set;

  config_set staged;
  config_set active;
  logic model_pending;
  logic model_error;
  bit model_valid = 0;

  function automatic config_set reset_set();
    config_set value;
    value.width = 30;
    value.height = 1080;
    value.passes = 8;
    value.curve_shift = 2;
    for (int entry = 0; entry < 16; entry++) begin
      value.curve[entry] = 6'(4 * entry);
    end
    for (int own = 0; own < 4; own++) begin
      for (int neighbour = 0; neighbour < 4; neighbour++) begin
        value.penalty[own][neighbour] = (own == neighbour) ? 4'd0 : 4'd4;
      end
    end
    return value;
  endfunction

  function automatic config_set clamp(input config_set value);
    config_set result = value;
    if (value.width < 1) result.width = 1;
    if (value.width > 32) result.width = 32;
    if (value.height < 1) result.height = 1;
    if (value.passes < 1) result.passes = 1;
    if (value.passes > 12) result.passes = 12;
    return result;
  endfunction

  function automatic logic [31:0] model_read(input logic [5:0] word, input logic idle_now);
    logic [31:0] value = '0;
    case (word)
      1: value[0] = model_pending;
      2: value[1:0] = {idle_now, model_error};
      3: value = {5'd0, staged.height, 10'd0, staged.width};
      4: value = {20'd0, staged.curve_shift, 4'd0, staged.passes};
      5, 6, 7, 8: begin
        for (int entry = 0; entry < 4; entry++) begin
          value[8*entry +: 8] = {2'b00, staged.curve[4*(word-5)+entry]};
        end
      end
      9, 10: begin
        for (int own = 0; own < 2; own++) begin
          for (int neighbour = 0; neighbour < 4; neighbour++) begin
            value[4*(4*own+neighbour) +: 4] = staged.penalty[2*(word-9)+own][neighbour];
          end
        end
      end
      11: value = {20'd0, 4'd0, 4'd0, 4'(LANES)};
      default: value = '0;
    endcase
    return value;
  endfunction

  task automatic model_write(input logic [5:0] word, input logic [31:0] data);
    case (word)
      3: begin
        staged.width = data[5:0];
        staged.height = data[26:16];
      end
      4: begin
        staged.passes = data[3:0];
        staged.curve_shift = data[11:8];
      end
      5, 6, 7, 8: begin
        for (int entry = 0; entry < 4; entry++) begin
          staged.curve[4*(word-5)+entry] = data[8*entry +: 6];
        end
      end
      9, 10: begin
        for (int own = 0; own < 2; own++) begin
          for (int neighbour = 0; neighbour < 4; neighbour++) begin
            staged.penalty[2*(word-9)+own][neighbour] = data[4*(4*own+neighbour) +: 4];
          end
        end
      end
      default: ;
    endcase
  endtask

  // TRANSFER BOOKKEEPING
  bit          transfer_active = 0;
  bit          transfer_write;
  logic [5:0]  transfer_word;
  logic [31:0] transfer_data;
  int          transfer_accesses = 0;
  logic [31:0] expected_read;
  bit          master_abort = 0;
  longint      core_cycle = 0;
  longint      last_access_cycle = -100;
  longint      core_release_cycle = -100;

  // Coverage of a frame start against a COMMIT write, offsets -2 to +2 in core cycles
  int commit_offset_count [5];
  int status_clear_collisions = 0;
  int staged_write_collisions = 0;
  int first_cycle_accesses = 0;
  bit [1:0] commit_history = '0;
  bit [1:0] frame_start_history = '0;

  // CORE CLOCK MODEL
  // The model takes the cycle of each access from the design, since the port leaves it free, and
  // checks that every access belongs to a transfer and happens once.
  always @(posedge clk_core) begin
    bit write_now;
    bit commit_now;
    core_cycle++;
    if (!reg_reset_core_n && master_abort) begin
      transfer_active = 0;
    end
    if (!core_reset_n) begin
      staged = reset_set();
      active = reset_set();
      model_pending = 0;
      model_error = 0;
      model_valid = 1;
      core_release_cycle = core_cycle + 1;
      commit_history = '0;
      frame_start_history = '0;
      if (dut.access) begin
        fail("access while the core is in reset");
      end
    end else if (model_valid) begin
      write_now = dut.access && transfer_write;
      commit_now = write_now && transfer_word == 1 && transfer_data[0];

      // Access bookkeeping
      if (dut.access) begin
        if (!transfer_active) begin
          fail("core access with no request outstanding");
        end
        transfer_accesses++;
        last_access_cycle = core_cycle;
        if (core_cycle == core_release_cycle) begin
          first_cycle_accesses++;
        end
        if (!transfer_write) begin
          expected_read = model_read(transfer_word, idle);
        end
      end

      // Collision coverage
      if (commit_now && frame_start) commit_offset_count[2]++;
      if (commit_now && frame_start_history[0]) commit_offset_count[1]++;
      if (commit_now && frame_start_history[1]) commit_offset_count[0]++;
      if (frame_start && commit_history[0]) commit_offset_count[3]++;
      if (frame_start && commit_history[1]) commit_offset_count[4]++;
      if (write_now && transfer_word == 2 && transfer_data[0] && framing_error) status_clear_collisions++;
      if (write_now && transfer_word >= 3 && transfer_word <= 10 && frame_start && model_pending) staged_write_collisions++;
      commit_history = {commit_history[0], commit_now};
      frame_start_history = {frame_start_history[0], frame_start};

      // Next state
      if (frame_start && model_pending) begin
        active = clamp(staged);
      end
      if (write_now) begin
        model_write(transfer_word, transfer_data);
      end
      if (commit_now) begin
        model_pending = 1;
      end else if (frame_start) begin
        model_pending = 0;
      end
      if (framing_error) begin
        model_error = 1;
      end else if (write_now && transfer_word == 2 && transfer_data[0]) begin
        model_error = 0;
      end
    end
  end

  // Active set check
  always @(negedge clk_core) begin
    if (model_valid) begin
      if (cfg_width_tiles !== active.width) fail($sformatf("cfg_width_tiles %0d, expected %0d", cfg_width_tiles, active.width));
      if (cfg_height_rows !== active.height) fail($sformatf("cfg_height_rows %0d, expected %0d", cfg_height_rows, active.height));
      if (cfg_passes !== active.passes) fail($sformatf("cfg_passes %0d, expected %0d", cfg_passes, active.passes));
      if (cfg_curve_shift !== active.curve_shift) fail("cfg_curve_shift differs from the model");
      for (int entry = 0; entry < 16; entry++) begin
        if (cfg_curve[6*entry +: 6] !== active.curve[entry]) fail($sformatf("cfg_curve entry %0d differs from the model", entry));
      end
      for (int own = 0; own < 4; own++) begin
        for (int neighbour = 0; neighbour < 4; neighbour++) begin
          if (cfg_penalty[4*(4*own+neighbour) +: 4] !== active.penalty[own][neighbour]) fail("cfg_penalty differs from the model");
        end
      end
    end
  end

  // PORT CHECKS ON THE REGISTER CLOCK
  logic [31:0] expected_rdata = '0;
  bit          rdata_known = 0;
  logic        previous_ack = 1'b0;
  bit          ack_allowed = 0;

  always @(posedge clk_reg) begin
    if (!reg_reset_n) begin
      expected_rdata = '0;
      rdata_known = 1;
    end
  end

  always @(negedge clk_reg) begin
    if (!reg_reset_n && reg_ack === 1'b1) begin
      fail("reg_ack high while the register port is in reset");
    end
    if (reg_ack === 1'b1 && !previous_ack) begin
      if (!ack_allowed) begin
        fail("reg_ack rose with no request outstanding");
      end
      if (!transfer_write) begin
        expected_rdata = expected_read;
      end
    end
    if (reg_ack === 1'b0 && previous_ack && reg_req && reg_reset_n && !master_abort) begin
      fail("reg_ack fell while reg_req was still high");
    end
    if (rdata_known && reg_reset_n && reg_rdata !== expected_rdata) begin
      fail($sformatf("reg_rdata %h, expected %h", reg_rdata, expected_rdata));
    end
    previous_ack = reg_ack;
  end

  always @(negedge clk_core) begin
    if (!reg_reset_n && reg_ack === 1'b1) begin
      fail("reg_ack high while the register port is in reset");
    end
  end

  // MASTER
  // request_now raises the request at once, in the register clock edge that released the port reset.
  // The master drives a little after the edge to avoid racing the design in any simulator.
  bit request_now = 0;
  realtime drive_delay = 0.05;

  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output bit completed, output logic [31:0] read_data);
    int waited;
    completed = 0;
    read_data = 'x;
    if (request_now) begin
      request_now = 0;
    end else begin
      @(posedge clk_reg);
    end
    if (master_abort) return;
    #(drive_delay);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    transfer_write = write;
    transfer_word = address[7:2];
    transfer_data = data;
    transfer_accesses = 0;
    transfer_active = 1;
    ack_allowed = 1;

    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (master_abort) return;
      if (reg_ack) break;
      waited++;
      if (waited > 400) begin
        fail("no acknowledge");
        return;
      end
    end
    read_data = reg_rdata;
    completed = 1;
    if (transfer_accesses != 1) begin
      fail($sformatf("%0d core accesses for one transfer", transfer_accesses));
    end

    // The held values must not follow the port after the request.
    #(drive_delay);
    reg_req <= 1'b0;
    reg_write <= $urandom_range(0, 1);
    reg_addr <= $urandom;
    reg_wdata <= $urandom;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (master_abort) return;
      if (!reg_ack) break;
      waited++;
      if (waited > 400) begin
        fail("reg_ack stuck high");
        return;
      end
    end
    ack_allowed = 0;
    transfer_active = 0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    bit completed;
    logic [31:0] unused;
    transfer(1'b1, address, data, completed, unused);
    if (!completed) fail($sformatf("write of %h did not complete", address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    transfer(1'b0, address, $urandom, completed, data);
    if (!completed) fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("word %h read %h, expected %h", address, data, value));
  endtask

  function automatic logic [7:0] word_address(input int word);
    return 8'(4 * word + $urandom_range(0, 3));
  endfunction

  // CORE SIDE STIMULUS
  int frame_start_percent = 0;
  int error_percent = 0;
  logic random_frame_start = 1'b0;
  logic random_error = 1'b0;
  bit frame_start_on_access = 0;
  bit error_on_access = 0;

  always @(posedge clk_core) begin
    if (core_reset_n) begin
      random_frame_start <= ($urandom_range(0, 99) < frame_start_percent);
      random_error <= ($urandom_range(0, 99) < error_percent);
    end else begin
      random_frame_start <= 1'b0;
      random_error <= 1'b0;
    end
    idle <= $urandom_range(0, 1);
  end

  // Pulses aimed at the access cycle, which the port alone cannot place.
  assign frame_start = random_frame_start | (frame_start_on_access & dut.access);
  assign framing_error = random_error | (error_on_access & dut.access);

  // RESET SCENARIOS
  typedef enum int {CORE_RESET, REG_RESET, BOTH_RESETS} reset_kind;
  int phase_count [3][6];

  function automatic int transfer_phase();
    if (!transfer_active) return 5;
    if (reg_req && transfer_accesses == 0) return 0;
    if (reg_req && !reg_ack) return 1;
    if (reg_req && reg_ack) return 2;
    if (reg_ack) return 3;
    return 4;
  endfunction

  task automatic assert_reset(input reset_kind kind);
    int core_cycles;
    int reg_cycles;
    core_cycles = ($urandom_range(0, 1) == 0) ? 4 : $urandom_range(4, 9);
    reg_cycles = ($urandom_range(0, 1) == 0) ? 4 : 5;
    phase_count[kind][transfer_phase()]++;
    if (kind != CORE_RESET) begin
      master_abort = 1;
      reg_req = 1'b0;
    end
    if (kind != REG_RESET) rst_core_n = 1'b0;
    if (kind != CORE_RESET) rst_reg_n = 1'b0;
    if (kind == CORE_RESET) begin
      #(core_period * core_cycles);
    end else begin
      #((reg_period > core_period ? reg_period : core_period) * reg_cycles + 0.2);
    end
    if (kind != REG_RESET && core_reset_n !== 1'b0) fail("core reset did not reach the core");
    if (kind != CORE_RESET && (reg_reset_n !== 1'b0 || reg_reset_core_n !== 1'b0)) fail("port reset did not reach both sides");
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  task automatic reset_scenario(input reset_kind kind, input realtime offset);
    bit completed;
    logic [31:0] data;
    bit write;
    int word;
    write = $urandom_range(0, 1);
    word = $urandom_range(1, 11);
    fork
      transfer(write, word_address(word), $urandom, completed, data);
      begin
        @(posedge reg_req);
        #(offset);
        assert_reset(kind);
      end
    join
    if (kind == CORE_RESET && !completed) begin
      fail("a core reset dropped a register request");
    end
    if (kind == CORE_RESET && completed && !write && data !== expected_read) begin
      fail("read across a core reset returned the wrong data");
    end

    // First access after the reset ends
    if (kind != CORE_RESET) begin
      master_abort = 0;
      ack_allowed = 0;
      transfer_active = 0;
      if (reg_reset_n !== 1'b1) @(posedge reg_reset_n);
      request_now = 1;
    end else if (core_reset_n !== 1'b1) begin
      @(posedge core_reset_n);
    end
    word = $urandom_range(1, 11);
    read_register(word_address(word), data);
    if (data !== expected_read) fail("read after a reset returned the wrong data");
    write_register(word_address($urandom_range(3, 10)), $urandom);
    read_register(word_address(1), data);
  endtask

  // SEQUENCES
  task automatic read_all_words();
    logic [31:0] data;
    for (int word = 0; word < 64; word++) begin
      read_register(word_address(word), data);
      if (data !== expected_read) fail($sformatf("word %0d read %h, expected %h", word, data, expected_read));
    end
  endtask

  task automatic check_reset_values();
    read_expect(8'h00, 32'h0000_0000);
    read_expect(8'h04, 32'h0000_0000);
    read_expect(8'h0C, 32'h0438_001E);
    read_expect(8'h10, 32'h0000_0208);
    read_expect(8'h14, 32'h0C08_0400);
    read_expect(8'h18, 32'h1C18_1410);
    read_expect(8'h1C, 32'h2C28_2420);
    read_expect(8'h20, 32'h3C38_3430);
    read_expect(8'h24, 32'h4404_4440);
    read_expect(8'h28, 32'h0444_4044);
    read_expect(8'h2C, 32'(LANES));
  endtask

  task automatic frame_start_pulse();
    frame_start_percent = 0;
    @(posedge clk_core);
    frame_start_percent = 100;
    @(posedge clk_core);
    frame_start_percent = 0;
    repeat (3) @(posedge clk_core);
  endtask

  initial begin
    int seed;
    logic [31:0] data;
    logic [5:0] width_cases [8];
    realtime span;
    realtime step;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("reg_period_ps=%d", seed)) reg_period = seed / 1000.0;

    // Power-on reset of both domains
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #((reg_period > core_period ? reg_period : core_period) * 6);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait (reg_reset_n === 1'b1 && core_reset_n === 1'b1);

    // Reset values
    check_reset_values();
    read_all_words();

    // Every word written and read back
    for (int round = 0; round < 3; round++) begin
      for (int word = 0; word < 64; word++) begin
        write_register(word_address(word), $urandom);
      end
      read_all_words();
    end

    // Clamping on commit
    width_cases = '{6'd0, 6'd1, 6'd31, 6'd32, 6'd33, 6'd34, 6'd62, 6'd63};
    for (int trial = 0; trial < 24; trial++) begin
      logic [5:0] width;
      logic [3:0] passes;
      width = (trial < 8) ? width_cases[trial] : $urandom;
      passes = (trial < 16) ? 4'(trial) : $urandom;
      write_register(8'h0C, {5'd0, (trial % 3 == 0) ? 11'd0 : 11'($urandom), 10'd0, width});
      write_register(8'h10, {20'd0, 4'($urandom), 4'd0, passes});
      write_register(8'h14 + 8'(4 * (trial % 4)), $urandom);
      write_register(8'h24 + 8'(4 * (trial % 2)), $urandom);
      write_register(8'h04, 32'h1);
      read_expect(8'h04, 32'h1);
      frame_start_pulse();
      read_expect(8'h04, 32'h0);
    end

    // Sticky framing error and its clear
    error_percent = 0;
    @(posedge clk_core);
    error_percent = 100;
    @(posedge clk_core);
    error_percent = 0;
    repeat (3) @(posedge clk_core);
    read_register(8'h08, data);
    if (data[0] !== 1'b1) fail("framing error not recorded");
    write_register(8'h08, 32'h0);
    read_register(8'h08, data);
    if (data[0] !== 1'b1) fail("writing 0 cleared the framing error");
    write_register(8'h08, 32'h1);
    read_register(8'h08, data);
    if (data[0] !== 1'b0) fail("writing 1 did not clear the framing error");

    // Writes and commits against frequent frame starts and errors
    frame_start_percent = 35;
    error_percent = 10;
    for (int trial = 0; trial < 400; trial++) begin
      int word;
      word = (trial % 3 == 0) ? 1 : (trial % 3 == 1) ? $urandom_range(2, 10) : $urandom_range(0, 63);
      if ($urandom_range(0, 3) == 0) begin
        read_register(word_address(word), data);
        if (data !== expected_read) fail("read during frame starts returned the wrong data");
      end else begin
        write_register(word_address(word), (word == 1 || word == 2) ? 32'($urandom_range(0, 1)) : $urandom);
      end
    end
    frame_start_percent = 0;
    error_percent = 0;

    // Frame starts and errors in the access cycle itself
    for (int trial = 0; trial < 12; trial++) begin
      frame_start_on_access = 1;
      write_register(8'h04, 32'h1);
      frame_start_on_access = 0;
      read_expect(8'h04, 32'h1);
      frame_start_on_access = 1;
      write_register(word_address($urandom_range(3, 10)), $urandom);
      frame_start_on_access = 0;
      read_expect(8'h04, 32'h0);
    end
    error_on_access = 1;
    for (int trial = 0; trial < 4; trial++) begin
      write_register(8'h08, 32'h1);
      read_register(8'h08, data);
      if (data[0] !== 1'b1) fail("an error in the cycle of the clearing write was lost");
    end
    error_on_access = 0;
    write_register(8'h08, 32'h1);
    read_register(8'h08, data);
    if (data[0] !== 1'b0) fail("framing error not cleared");

    // Each reset alone and both together, at every point of a transfer
    // The sweep spans a whole transfer and a little more, in steps that never line up with either clock.
    frame_start_percent = 5;
    span = 9.0 * (reg_period > core_period ? reg_period : core_period);
    step = 0.13 * (reg_period < core_period ? reg_period : core_period);
    if (span / step > 250) step = span / 250;
    for (int kind = 0; kind < 3; kind++) begin
      for (realtime offset = 0; offset < span; offset += step) begin
        reset_scenario(reset_kind'(kind), offset);
      end
    end
    frame_start_percent = 0;
    read_all_words();

    // SUMMARY
    $display("commit against frame start, offsets -2..+2: %0d %0d %0d %0d %0d",
             commit_offset_count[0], commit_offset_count[1], commit_offset_count[2],
             commit_offset_count[3], commit_offset_count[4]);
    $display("status clear with an error in the same cycle: %0d", status_clear_collisions);
    $display("staged write with a pending frame start in the same cycle: %0d", staged_write_collisions);
    $display("accesses in the first core cycle after a core reset: %0d", first_cycle_accesses);
    for (int kind = 0; kind < 3; kind++) begin
      $display("reset kind %0d, transfer phases 0..4: %0d %0d %0d %0d %0d", kind,
               phase_count[kind][0], phase_count[kind][1], phase_count[kind][2],
               phase_count[kind][3], phase_count[kind][4]);
      for (int phase = 0; phase < 5; phase++) begin
        if (phase_count[kind][phase] == 0) fail($sformatf("reset kind %0d never hit transfer phase %0d", kind, phase));
      end
    end
    for (int offset = 0; offset < 5; offset++) begin
      if (commit_offset_count[offset] == 0) fail($sformatf("no frame start at commit offset %0d", offset - 2));
    end
    if (status_clear_collisions == 0) fail("no framing error in the cycle of a status clear");
    if (staged_write_collisions == 0) fail("no staged write in the cycle of a committing frame start");
    if (first_cycle_accesses == 0) fail("no access in the first cycle after a core reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5ms);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
