`timescale 1ns/1ps

module occ_tb;
  import occ_tb_pkg::*;

  // DUT PORTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  logic m_axis_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  occ dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period_ns = 1.0;
  real register_period_ns = 10.0;
  real register_phase_ns = 3.7;
  int timeout_us = 400;
  bit full_8k = 1'b1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("reg_period_ns=%f", register_period_ns));
    void'($value$plusargs("reg_phase_ns=%f", register_phase_ns));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    if ($test$plusargs("no_8k")) full_8k = 1'b0;
  end

  // CLOCKS
  initial begin
    int period_ps;
    int high_ps;
    #0;
    period_ps = int'(core_period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk_core = 1'b1;
      #(real'(high_ps) / 1000.0) clk_core = 1'b0;
    end
  end

  // The register clock starts at an offset that is not a multiple of the core period, and a period
  // such as 10.003 ns makes its edges drift across the core cycle during a run.
  initial begin
    int period_ps;
    int high_ps;
    #0;
    period_ps = int'(register_period_ns * 1000.0);
    high_ps = period_ps / 2;
    #(register_phase_ns);
    forever begin
      clk_reg = 1'b1;
      #(real'(high_ps) / 1000.0) clk_reg = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  end

  // WATCHDOG
  initial begin
    #0;
    #(real'(timeout_us) * 1000.0);
    report_error($sformatf("watchdog: run still going after %0d us", timeout_us));
    finish_run();
  end

  // SOURCE
  int source_valid_percent = 100;
  bit source_hold_frame_start = 1'b0;
  bit source_hold_last = 1'b0;
  bit source_junk = 1'b0;
  bit random_axis_inputs = 1'b0;
  bit source_presenting = 1'b0;
  bit source_presenting_frame_start = 1'b0;
  bit register_configuration_busy = 1'b0;

  always @(posedge clk_core) begin
    if (random_axis_inputs) begin
      source_presenting = 1'b0;
      source_presenting_frame_start = 1'b0;
      s_axis_tvalid <= random_percent(STREAM_SOURCE, 60);
      s_axis_tlast <= random_percent(STREAM_SOURCE, 40);
      s_axis_tuser <= random_percent(STREAM_SOURCE, 5);
      s_axis_tdata <= {random_word(STREAM_SOURCE), random_word(STREAM_SOURCE),
                       random_word(STREAM_SOURCE), random_word(STREAM_SOURCE)};
    end else begin
      if (source_presenting && source_queue.size() == 0) source_presenting = 1'b0;
      if (source_presenting && s_axis_tready === 1'b1) begin
        void'(source_queue.pop_front());
        source_presenting = 1'b0;
        source_presenting_frame_start = 1'b0;
      end
      if (!source_presenting && source_queue.size() > 0 && random_percent(STREAM_SOURCE, source_valid_percent)) begin
        if (!(source_queue[0].tuser && (source_hold_frame_start || register_configuration_busy))
            && !(source_queue[0].tlast && source_hold_last)) begin
          source_presenting = 1'b1;
          source_presenting_frame_start = source_queue[0].tuser;
        end
      end
      s_axis_tvalid <= source_presenting;
      if (source_presenting) begin
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= source_queue[0];
      end else if (source_junk) begin
        s_axis_tuser <= random_percent(STREAM_SOURCE, 50);
        s_axis_tlast <= random_percent(STREAM_SOURCE, 50);
        s_axis_tdata <= {random_word(STREAM_SOURCE), random_word(STREAM_SOURCE),
                         random_word(STREAM_SOURCE), random_word(STREAM_SOURCE)};
      end
    end
  end

  // SINK
  int sink_ready_percent = 100;
  bit random_sink = 1'b0;

  always @(posedge clk_core) begin
    if (random_sink) m_axis_tready <= random_percent(STREAM_SINK, 50);
    else m_axis_tready <= random_percent(STREAM_SINK, sink_ready_percent);
  end

  // CORE SIDE MONITOR
  int core_cycle = 0;
  int core_low_edges = 0;
  int core_release_left = 0;
  bit core_reset_event = 1'b0;
  bit checks_enabled = 1'b0;
  bit output_stalled = 1'b0;
  output_beat_t stalled_beat;
  int quiet_cycles = 0;
  int tile_end_cycles [$];
  int tile_start_cycles [$];
  bit output_in_tile = 1'b0;
  bit capture_enabled = 1'b0;
  output_beat_t captured_beats [$];
  bit flags_low_until_beat = 1'b0;

  always @(posedge clk_core) begin
    bit window;
    bit input_transfer;
    bit output_transfer;
    output_beat_t output_beat;

    core_cycle++;
    if (rst_core_n !== 1'b1) begin
      core_low_edges++;
      window = core_low_edges >= 4;
      core_release_left = window ? 2 : 0;
    end else begin
      core_low_edges = 0;
      window = core_release_left > 0;
      if (core_release_left > 0) core_release_left--;
    end
    input_transfer = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    output_transfer = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
    output_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (checks_enabled) begin
      // ports held idle through the synchronized core reset
      if (window && s_axis_tready !== 1'b0) report_error("s_axis_tready not low during core reset");
      if (window && m_axis_tvalid !== 1'b0) report_error("m_axis_tvalid not low during core reset");

      // four-state control outputs
      if (!window && rst_core_n === 1'b1) begin
        if ($isunknown(s_axis_tready)) report_error("s_axis_tready unknown");
        if ($isunknown(m_axis_tvalid)) report_error("m_axis_tvalid unknown");
        if (m_axis_tvalid === 1'b1 && $isunknown(output_beat)) report_error("m_axis data or flags unknown while valid");
      end

      // output flags after a core reset
      // The synchronized reset takes its first edge at the third low edge at the latest. The flags are
      // judged from the fifth, one edge of margin, and after release until the first beat.
      if (flags_low_until_beat && m_axis_tvalid !== 1'b1 && (core_low_edges >= 5 || rst_core_n === 1'b1)
          && {m_axis_tlast, m_axis_tuser} !== 2'b00) begin
        report_error($sformatf("m_axis_tlast %b m_axis_tuser %b before the first beat after a core reset",
                               m_axis_tlast, m_axis_tuser));
      end

      // output held while stalled
      if (output_stalled && !core_reset_event && rst_core_n === 1'b1) begin
        if (m_axis_tvalid !== 1'b1) report_error("m_axis_tvalid dropped before the beat was taken");
        else if (output_beat !== stalled_beat) report_error("m_axis data or flags changed while stalled");
      end

      if (input_transfer) accept_input_beat({s_axis_tuser, s_axis_tlast, s_axis_tdata});
      if (output_transfer) begin
        check_output_beat(output_beat);
        if (capture_enabled) captured_beats.push_back(output_beat);
        if (!output_in_tile) tile_start_cycles.push_back(core_cycle);
        output_in_tile = m_axis_tlast !== 1'b1;
        if (m_axis_tlast === 1'b1) tile_end_cycles.push_back(core_cycle);
      end

      // progress
      if (input_transfer || output_transfer || (expected_beats.size() == 0 && source_queue.size() == 0)
          || m_axis_tready !== 1'b1 || rst_core_n !== 1'b1) begin
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
        if (quiet_cycles == 20000) begin
          report_error($sformatf("no progress for 20000 cycles: %0d beats to send, %0d beats expected",
                                 source_queue.size(), expected_beats.size()));
          finish_run();
        end
      end
    end

    if (core_low_edges == 4) begin
      core_reset();
      output_in_tile = 1'b0;
      flags_low_until_beat = 1'b1;
    end else if (rst_core_n === 1'b1 && m_axis_tvalid === 1'b1) begin
      flags_low_until_beat = 1'b0;
    end
    output_stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    stalled_beat = output_beat;
    core_reset_event = 1'b0;
  end

  // REGISTER PORT MONITOR
  int register_low_edges = 0;
  int register_release_left = 0;
  bit previous_ack = 1'b0;
  bit previous_request = 1'b0;
  bit previous_read = 1'b0;
  logic [31:0] previous_rdata = '0;
  int register_phase = 0;
  bit register_aborted = 1'b0;
  bit register_core_reset_seen = 1'b0;

  always @(posedge clk_reg) begin
    bit window;

    if (rst_reg_n !== 1'b1) begin
      register_low_edges++;
      window = register_low_edges >= 4;
      register_release_left = window ? 2 : 0;
    end else begin
      register_low_edges = 0;
      window = register_release_left > 0;
      if (register_release_left > 0) register_release_left--;
    end

    if (checks_enabled) begin
      if (window && reg_ack !== 1'b0) report_error("reg_ack not low during register port reset");
      if (!window && rst_reg_n === 1'b1) begin
        if ($isunknown(reg_ack)) report_error("reg_ack unknown");
        if (reg_ack === 1'b1 && !previous_ack && reg_req !== 1'b1) report_error("reg_ack rose with no request");
        if (reg_ack !== 1'b1 && previous_ack && previous_request && reg_req === 1'b1) begin
          report_error("reg_ack fell while the request was still high");
        end
        if (reg_ack === 1'b1 && reg_write === 1'b0 && $isunknown(reg_rdata)) report_error("reg_rdata unknown");
        if (reg_ack === 1'b1 && previous_ack && previous_read && reg_rdata !== previous_rdata) begin
          report_error("reg_rdata changed while reg_ack was high");
        end
      end
    end
    previous_ack = reg_ack === 1'b1;
    previous_request = reg_req === 1'b1;
    previous_read = reg_write === 1'b0;
    previous_rdata = reg_rdata;
  end

  // RESETS
  task automatic core_reset_pulse(input real length_ns);
    rst_core_n = 1'b0;
    core_reset_event = 1'b1;
    if (register_phase == 1) register_core_reset_seen = 1'b1;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  // The master is in the register port's reset domain, so its request drops with the reset.
  task automatic register_reset_pulse(input real length_ns);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    if (register_phase != 0) register_aborted = 1'b1;
    #(length_ns);
    rst_reg_n = 1'b1;
  endtask

  task automatic both_resets_pulse(input real core_length_ns, input real register_length_ns);
    fork
      core_reset_pulse(core_length_ns);
      register_reset_pulse(register_length_ns);
    join
  endtask

  function automatic real minimum_core_reset_ns();
    return 4.0 * core_period_ns;
  endfunction

  function automatic real minimum_register_reset_ns();
    return 4.0 * (register_period_ns > core_period_ns ? register_period_ns : core_period_ns);
  endfunction

  // Places the next reset edge away from the clock edges, so that the minimum length covers
  // exactly four sampling edges.
  task automatic wait_core_fraction();
    @(posedge clk_core);
    #(core_period_ns * (0.1 + 0.8 * real'(random_range(STREAM_TEST, 0, 1000)) / 1000.0));
  endtask

  bit info_known = 1'b0;

  task automatic reset_all();
    source_queue.delete();
    source_hold_frame_start = 1'b0;
    source_hold_last = 1'b0;
    random_axis_inputs = 1'b0;
    wait_core_fraction();
    both_resets_pulse(8.0 * core_period_ns, 5.0 * register_period_ns);
    repeat (4) @(posedge clk_core);
    uncertain_values.delete();
    checks_enabled = 1'b1;
    if (!info_known) learn_info();
  endtask

  // REGISTER MASTER
  // One process performs every transfer, and callers queue a request and wait for its ticket.
  typedef struct packed {
    logic write;
    logic check;
    logic [7:0] address;
    logic [31:0] data;
  } register_request_t;

  register_request_t register_requests [$];
  int register_tickets_issued = 0;
  int register_tickets_done = 0;
  logic [31:0] register_result_data [int];
  bit register_result_completed [int];

  register_request_t master_request;
  int master_ticket = 0;
  int master_wait_cycles = 0;
  int master_errors_before = 0;
  bit master_completed = 1'b0;
  logic [31:0] master_expected_before = '0;
  logic [31:0] master_read_data = '0;

  function automatic void master_finish();
    if (!master_request.write && master_completed && master_request.check) begin
      check_read(master_request.address, master_read_data, master_expected_before);
    end
    register_result_data[master_ticket] = master_read_data;
    register_result_completed[master_ticket] = master_completed;
    register_tickets_done = master_ticket;
    register_phase = 0;
    register_configuration_busy = 1'b0;
  endfunction

  always @(posedge clk_reg) begin
    int index;

    index = int'(master_request.address[7:2]);
    if (register_aborted) begin
      register_aborted = 1'b0;
      if (register_phase == 1 && master_request.write) begin
        uncertain_values[index] = value_after_write(master_request.address, master_request.data);
      end
      master_finish();
    end

    case (register_phase)
      0: begin
        if (rst_reg_n === 1'b1 && register_requests.size() > 0
            && !(register_requests[0].write && is_configuration_address(register_requests[0].address)
                 && source_presenting_frame_start)) begin
          master_request = register_requests.pop_front();
          index = int'(master_request.address[7:2]);
          master_ticket++;
          if (master_request.write && is_configuration_address(master_request.address)) begin
            register_configuration_busy = 1'b1;
          end
          master_completed = 1'b0;
          master_read_data = '0;
          master_expected_before = register_expected(master_request.address);
          master_errors_before = framing_errors_seen;
          master_wait_cycles = 0;
          register_core_reset_seen = 1'b0;
          register_phase = 1;
          reg_req <= 1'b1;
          reg_write <= master_request.write;
          reg_addr <= master_request.address;
          reg_wdata <= master_request.write ? master_request.data : random_word(STREAM_REGISTER);
        end
      end
      1: begin
        if (reg_ack === 1'b1) begin
          master_read_data = reg_rdata;
          master_completed = 1'b1;
          if (master_request.write) begin
            master_expected_before = register_expected(master_request.address);
            register_write(master_request.address, master_request.data);
            if (register_core_reset_seen) uncertain_values[index] = master_expected_before;
            if (index == INDEX_STATUS && framing_errors_seen != master_errors_before) uncertain_values[index] = 32'h1;
          end
          reg_req <= 1'b0;
          master_wait_cycles = 0;
          register_phase = 2;
        end else begin
          master_wait_cycles++;
          if (master_wait_cycles == 400) begin
            report_error($sformatf("no reg_ack for %s of address %h", master_request.write ? "write" : "read",
                                   master_request.address));
            reg_req <= 1'b0;
            master_finish();
          end
        end
      end
      default: begin
        if (reg_ack !== 1'b1) begin
          master_finish();
        end else begin
          master_wait_cycles++;
          if (master_wait_cycles == 400) begin
            report_error("reg_ack stayed high after the request fell");
            master_finish();
          end
        end
      end
    endcase
  end

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit completed);
    int ticket;
    register_requests.push_back({write, 1'b1, address, data});
    register_tickets_issued++;
    ticket = register_tickets_issued;
    wait (register_tickets_done >= ticket);
    read_data = register_result_data[ticket];
    completed = register_result_completed[ticket];
    register_result_data.delete(ticket);
    register_result_completed.delete(ticket);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    register_access(1'b1, address, data, unused, completed);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    register_access(1'b0, address, 32'h0, data, completed);
  endtask

  task automatic check_register(input logic [7:0] address);
    logic [31:0] unused;
    read_register(address, unused);
  endtask

  task automatic learn_info();
    logic [31:0] value;
    bit completed;
    int ticket;
    register_requests.push_back({1'b0, 1'b0, ADDRESS_INFO, 32'h0});
    register_tickets_issued++;
    ticket = register_tickets_issued;
    wait (register_tickets_done >= ticket);
    value = register_result_data[ticket];
    completed = register_result_completed[ticket];
    lanes = int'(value[3:0]);
    revision = int'(value[11:8]);
    if (!completed || !(lanes == 2 || lanes == 4) || revision > 1) begin
      report_error($sformatf("INFO reads %h: LANES must be 2 or 4 and the revision 0 or 1", value));
    end
    info_known = 1'b1;
  endtask

  task automatic check_status_idle(input bit expected_idle);
    logic [31:0] value;
    read_register(ADDRESS_STATUS, value);
    if (value[1] !== expected_idle) report_error($sformatf("STATUS.IDLE is %b, expected %b", value[1], expected_idle));
  endtask

  task automatic resolve_uncertain_registers();
    int indices [$];
    foreach (uncertain_values[index]) indices.push_back(index);
    foreach (indices[position]) check_register(8'(indices[position] * 4));
  endtask

  task automatic apply_configuration(input configuration_t configuration, input bit commit);
    logic [39:0] entry;
    for (int position = 0; position < 9; position++) begin
      entry = position < 8 ? configuration_write(configuration, position) : {ADDRESS_COMMIT, 32'h1};
      if (position < 8 || commit) write_register(entry[39:32], entry[31:0]);
    end
  endtask

  // FRAME GENERATION
  // A single process builds frames, because every call site of a function is expanded in place.
  configuration_t generate_configuration;
  int generate_style = 0;
  int generate_requests = 0;
  int generate_done = 0;

  initial begin
    forever begin
      wait (generate_requests > generate_done);
      generate_frame(generate_configuration, generate_style);
      generate_done++;
    end
  end

  task automatic make_frame(input configuration_t configuration, input int style);
    generate_configuration = configuration;
    generate_style = style;
    generate_requests++;
    wait (generate_done == generate_requests);
  endtask

  task automatic queue_frame(input configuration_t configuration, input int style);
    make_frame(configuration, style);
    send_frame_beats(-1);
  endtask

  // WAITING
  task automatic wait_for_drain(input int limit_cycles);
    int cycles;
    cycles = 0;
    while ((source_queue.size() > 0 || expected_beats.size() > 0) && cycles < limit_cycles) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles >= limit_cycles) begin
      report_error($sformatf("drain timed out: %0d beats to send, %0d beats expected",
                             source_queue.size(), expected_beats.size()));
    end
    repeat (8) @(posedge clk_core);
  endtask

  task automatic wait_input_beats(input int count);
    int target;
    target = input_beats_accepted + count;
    while (input_beats_accepted < target && source_queue.size() > 0) @(posedge clk_core);
  endtask

  task automatic wait_output_valid();
    int cycles;
    cycles = 0;
    while (m_axis_tvalid !== 1'b1 && cycles < 50000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (cycles == 50000) report_error("m_axis_tvalid never rose");
  endtask

  task automatic wait_input_total(input int total);
    while (input_beats_accepted < total && source_queue.size() > 0) @(posedge clk_core);
  endtask

  // CASE FILES
  localparam int CASE_INPUT_DEPTH = 131072;
  localparam int CASE_OUTPUT_DEPTH = 8192;
  localparam int CASE_REGISTER_DEPTH = 1024;

  logic [39:0] case_register_memory [CASE_REGISTER_DEPTH];
  logic [131:0] case_input_memory [CASE_INPUT_DEPTH];
  logic [67:0] case_output_memory [CASE_OUTPUT_DEPTH];

  function automatic bit case_file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("case file %s cannot be read", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic play_case(input string name);
    string prefix;
    int count;
    bit ended;

    reset_all();
    prefix = {"tests/cases/", name};
    if (!case_file_present({prefix, ".regs.hex"}) || !case_file_present({prefix, ".in.hex"})
        || !case_file_present({prefix, ".out.hex"})) begin
      return;
    end
    $readmemh({prefix, ".regs.hex"}, case_register_memory);
    $readmemh({prefix, ".in.hex"}, case_input_memory);
    $readmemh({prefix, ".out.hex"}, case_output_memory);

    ended = 1'b0;
    for (int index = 0; index < CASE_REGISTER_DEPTH && !ended; index++) begin
      if (case_register_memory[index] === {40{1'b1}}) ended = 1'b1;
      else write_register(case_register_memory[index][39:32], case_register_memory[index][31:0]);
    end
    if (!ended) report_error($sformatf("%s.regs.hex has no end line", name));

    case_beats.delete();
    ended = 1'b0;
    for (int index = 0; index < CASE_OUTPUT_DEPTH && !ended; index++) begin
      if (case_output_memory[index] === {68{1'b1}}) ended = 1'b1;
      else case_beats.push_back(case_output_memory[index][65:0]);
    end
    if (!ended) report_error($sformatf("%s.out.hex has no end line", name));
    case_reference_index = 0;
    case_output_index = 0;
    case_active = 1'b1;

    ended = 1'b0;
    count = 0;
    for (int index = 0; index < CASE_INPUT_DEPTH && !ended; index++) begin
      if (case_input_memory[index] === {132{1'b1}}) ended = 1'b1;
      else begin
        source_queue.push_back(case_input_memory[index][129:0]);
        count++;
      end
    end
    if (!ended) report_error($sformatf("%s.in.hex has no end line", name));

    wait_for_drain(count * 4 + 200000);
    if (case_reference_index != case_beats.size()) begin
      report_error($sformatf("case %s: scoreboard produced %0d beats, the case file holds %0d",
                             name, case_reference_index, case_beats.size()));
    end
    if (case_output_index != case_beats.size()) begin
      report_error($sformatf("case %s: %0d output beats seen, the case file holds %0d",
                             name, case_output_index, case_beats.size()));
    end
    $display("case %s: %0d input beats, %0d output beats checked against file and scoreboard",
             name, count, case_output_index);
    case_active = 1'b0;
  endtask

  // Case files are played by one process for the same reason as frame generation.
  string case_request_name = "";
  int case_requests = 0;
  int case_done = 0;

  initial begin
    forever begin
      wait (case_requests > case_done);
      play_case(case_request_name);
      case_done++;
    end
  end

  task automatic run_case(input string name);
    case_request_name = name;
    case_requests++;
    wait (case_done == case_requests);
  endtask

  // TESTS
  task automatic test_workload();
    int first;
    int count;
    int tile_cycles;
    tile_end_cycles.delete();
    run_case("workload");
    $display("FIGURE lanes %0d", lanes);
    count = tile_end_cycles.size();
    if (count < 5) begin
      report_error($sformatf("workload gave %0d tiles, too few to measure", count));
      return;
    end
    first = 2;
    tile_cycles = (tile_end_cycles[count - 1] - tile_end_cycles[first] + (count - 1 - first) / 2) / (count - 1 - first);
    $display("FIGURE tile_cycles %0d", tile_cycles);
    check_register(ADDRESS_STATUS);
    check_status_idle(1'b1);
  endtask

  task automatic run_frames(input configuration_t configuration, input int style, input int count);
    apply_configuration(configuration, 1'b1);
    for (int frame = 0; frame < count; frame++) queue_frame(configuration, style);
    wait_for_drain(400000);
  endtask

  task automatic test_passes();
    run_case("passes1");
    run_case("passes12");
    // PASSES field clamped to 1..12
    run_frames(plain_configuration(1, 8, 0), STYLE_SCENE, 1);
    run_frames(plain_configuration(2, 3, 15), STYLE_SCENE, 1);
    run_frames(plain_configuration(1, 20, 13), STYLE_RANDOM, 1);
    check_register(ADDRESS_RELAX);
  endtask

  task automatic test_width();
    run_case("wide32");
    run_case("clamp");
    run_frames(plain_configuration(1, 40, 2), STYLE_SCENE, 1);
    // WIDTH_TILES clamped to 1..32
    run_frames(plain_configuration(0, 16, 1), STYLE_SCENE, 1);
    run_frames(plain_configuration(40, 2, 1), STYLE_SCENE, 1);
    run_frames(plain_configuration(63, 1, 2), STYLE_RANDOM, 1);
    check_register(ADDRESS_FRAME);
  endtask

  task automatic test_short_rows();
    run_case("short_last_row");
    run_frames(plain_configuration(2, 17, 2), STYLE_SCENE, 1);
    run_frames(plain_configuration(1, 31, 3), STYLE_SCENE, 1);
    run_frames(plain_configuration(3, 0, 4), STYLE_SCENE, 1);
    if (full_8k) run_frames(plain_configuration(1, 1080, 1), STYLE_SCENE, 1);
  endtask

  task automatic test_backpressure();
    configuration_t configuration;
    int count;
    int period;
    int drain;
    source_junk = 1'b1;
    source_valid_percent = 70;
    sink_ready_percent = 50;
    run_case("passes1");

    for (int frame = 0; frame < 6; frame++) begin
      configuration = random_configuration(3, 36, 3);
      source_valid_percent = random_range(STREAM_TEST, 30, 100);
      sink_ready_percent = random_range(STREAM_TEST, 5, 100);
      random_sink = random_percent(STREAM_TEST, 30);
      run_frames(configuration, frame % 3, 1);
    end

    // long output stall with the source pushing
    random_sink = 1'b0;
    source_valid_percent = 100;
    configuration = plain_configuration(3, 16, 1);
    apply_configuration(configuration, 1'b1);
    sink_ready_percent = 0;
    queue_frame(configuration, STYLE_SCENE);
    repeat (8000) @(posedge clk_core);
    if (source_queue.size() == 0) report_error("source drained with no output taken");
    sink_ready_percent = 100;
    wait_for_drain(100000);

    // tile period with a slow sink
    // A sink that takes one beat in twelve drains a tile in about 400 cycles, far less than a
    // four-pass relaxation, so the ingest must not wait for the output and the period stays at
    // the relaxation time.
    configuration = plain_configuration(6, 32, 4);
    apply_configuration(configuration, 1'b1);
    sink_ready_percent = 8;
    tile_start_cycles.delete();
    tile_end_cycles.delete();
    queue_frame(configuration, STYLE_SCENE);
    wait_for_drain(100000);
    sink_ready_percent = 100;
    count = tile_end_cycles.size();
    if (count != 12) begin
      report_error($sformatf("slow sink run gave %0d tiles, expected 12", count));
    end else begin
      period = (tile_end_cycles[count - 1] - tile_end_cycles[2]) / (count - 3);
      drain = 0;
      for (int tile = 2; tile < count; tile++) drain += tile_end_cycles[tile] - tile_start_cycles[tile];
      drain /= count - 2;
      $display("slow sink: %0d cycles per tile, %0d cycles to drain a tile", period, drain);
      if (period * lanes > 1100 * 4) begin
        report_error($sformatf("slow sink: %0d cycles per tile at %0d lanes, limit 1100 at 4 lanes", period, lanes));
      end
      if (drain < 150 || drain >= period) begin
        report_error($sformatf("slow sink: a tile drains in %0d cycles, outside the range that this check needs", drain));
      end
    end
  endtask

  task automatic test_framing();
    configuration_t configuration;
    logic [31:0] value;

    run_case("framing");

    source_junk = 1'b1;
    configuration = plain_configuration(2, 16, 2);
    apply_configuration(configuration, 1'b1);
    write_register(ADDRESS_STATUS, 32'h1);
    check_register(ADDRESS_STATUS);

    // early TLAST in the second tile
    make_frame(configuration, STYLE_SCENE);
    frame_beats[1024 + 100].tlast = 1'b1;
    send_frame_beats(-1);
    queue_frame(configuration, STYLE_SCENE);
    wait_for_drain(100000);
    check_register(ADDRESS_STATUS);
    if (!framing_error) report_error("early TLAST did not set the model's error flag");

    // the sticky bit clears only on a write of 1
    write_register(ADDRESS_STATUS, 32'h0);
    check_register(ADDRESS_STATUS);
    write_register(ADDRESS_STATUS, 32'h1);
    check_register(ADDRESS_STATUS);

    // TLAST missing on a tile's last beat
    make_frame(configuration, STYLE_SCENE);
    frame_beats[1023].tlast = 1'b0;
    send_frame_beats(-1);
    queue_frame(configuration, STYLE_SCENE);
    wait_for_drain(100000);
    check_register(ADDRESS_STATUS);
    write_register(ADDRESS_STATUS, 32'h1);

    // first beat of a frame without TUSER
    queue_frame(configuration, STYLE_SCENE);
    make_frame(configuration, STYLE_SCENE);
    frame_beats[0].tuser = 1'b0;
    send_frame_beats(-1);
    queue_frame(configuration, STYLE_SCENE);
    wait_for_drain(100000);
    check_register(ADDRESS_STATUS);
    write_register(ADDRESS_STATUS, 32'h1);

    // TUSER in mid tile and at a tile boundary restart the frame with no error
    make_frame(configuration, STYLE_SCENE);
    send_frame_beats(1024 + 517);
    make_frame(configuration, STYLE_SCENE);
    send_frame_beats(300);
    make_frame(configuration, STYLE_SCENE);
    send_frame_beats(1024);
    queue_frame(configuration, STYLE_SCENE);
    wait_for_drain(100000);
    read_register(ADDRESS_STATUS, value);
    if (value[0] !== 1'b0) report_error("a TUSER restart set FRAMING_ERROR");

    // stray TLAST while discarding, then recovery in a short last tile row
    configuration = plain_configuration(1, 20, 2);
    apply_configuration(configuration, 1'b1);
    make_frame(configuration, STYLE_SCENE);
    frame_beats[10].tlast = 1'b1;
    frame_beats[500].tlast = 1'b1;
    send_frame_beats(-1);
    queue_frame(configuration, STYLE_SCENE);
    wait_for_drain(100000);
    check_register(ADDRESS_STATUS);
    check_status_idle(1'b1);
  endtask

  task automatic test_config();
    configuration_t first;
    configuration_t second;
    configuration_t heavy;
    configuration_t light;
    int baseline;

    run_case("config_commit");
    run_case("config_uncommitted");

    source_junk = 1'b1;
    first = random_configuration(2, 32, 3);
    first.frame = {5'd0, 11'd32, 10'd0, 6'd2};
    second = random_configuration(1, 20, 5);
    second.frame = {5'd0, 11'd20, 10'd0, 6'd1};
    apply_configuration(first, 1'b1);

    // staged writes without COMMIT leave the frame in flight and the next one alone
    baseline = input_beats_accepted;
    queue_frame(first, STYLE_SCENE);
    wait_input_total(baseline + 600);
    source_hold_frame_start = 1'b1;
    apply_configuration(second, 1'b0);
    for (int index = 3; index <= 10; index++) check_register(8'(4 * index));
    check_register(ADDRESS_COMMIT);
    queue_frame(first, STYLE_SCENE);
    source_hold_frame_start = 1'b0;

    // COMMIT during a frame takes effect at the next frame start
    wait_input_total(baseline + 4096 + 1000);
    source_hold_frame_start = 1'b1;
    write_register(ADDRESS_COMMIT, 32'h1);
    check_register(ADDRESS_COMMIT);
    write_register(ADDRESS_COMMIT, 32'h0);
    check_register(ADDRESS_COMMIT);
    queue_frame(second, STYLE_SCENE);
    source_hold_frame_start = 1'b0;
    wait_for_drain(200000);
    check_register(ADDRESS_COMMIT);

    // passes and penalties travel with each tile
    heavy = random_configuration(2, 16, 1);
    heavy.frame = {5'd0, 11'd16, 10'd0, 6'd2};
    heavy.relax[3:0] = 4'd12;
    light = random_configuration(2, 16, 1);
    light.frame = {5'd0, 11'd16, 10'd0, 6'd2};
    light.relax[3:0] = 4'd1;
    apply_configuration(heavy, 1'b1);
    queue_frame(heavy, STYLE_SCENE);
    wait_input_beats(200);
    source_hold_frame_start = 1'b1;
    apply_configuration(light, 1'b1);
    queue_frame(light, STYLE_SCENE);
    source_hold_frame_start = 1'b0;
    wait_for_drain(200000);
    check_register(ADDRESS_COMMIT);

    // a new penalty table at every frame, each tile relaxing as soon as it is loaded
    for (int frame = 0; frame < 8; frame++) begin
      light = random_configuration(1, 16, 1);
      light.frame = {5'd0, 11'(frame % 2 == 0 ? 16 : 5), 10'd0, 6'd1};
      run_frames(light, STYLE_RANDOM, 1);
    end
  endtask

  task automatic restore_configuration(input configuration_t configuration);
    resolve_uncertain_registers();
    apply_configuration(configuration, 1'b1);
  endtask

  task automatic register_operation_in_flight(input int operation, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    register_access(operation == 1, address, data, unused, completed);
  endtask

  task automatic test_reset_traffic();
    configuration_t configuration;
    logic [31:0] value;
    bit completed;

    source_junk = 1'b1;
    reset_all();
    configuration = plain_configuration(2, 32, 2);
    apply_configuration(configuration, 1'b1);

    // core reset in mid tile, the source resumes in mid frame and then sends a TUSER
    for (int round = 0; round < 2; round++) begin
      queue_frame(configuration, STYLE_SCENE);
      source_hold_frame_start = 1'b1;
      queue_frame(configuration, STYLE_SCENE);
      source_hold_frame_start = 1'b0;
      wait_input_beats(1024 * round + random_range(STREAM_TEST, 100, 900));
      source_hold_frame_start = 1'b1;
      wait_core_fraction();
      core_reset_pulse(core_period_ns * real'(random_range(STREAM_TEST, 4, 9)));
      check_register(ADDRESS_FRAME);
      check_register(ADDRESS_STATUS);
      restore_configuration(configuration);
      source_hold_frame_start = 1'b0;
      wait_for_drain(200000);
    end

    // core reset with the output stalled
    sink_ready_percent = 0;
    queue_frame(configuration, STYLE_SCENE);
    wait_output_valid();
    repeat (random_range(STREAM_TEST, 1, 20)) @(posedge clk_core);
    wait_core_fraction();
    core_reset_pulse(core_period_ns * 5.0);
    repeat (300) @(posedge clk_core);
    sink_ready_percent = 100;
    while (source_queue.size() > 0) @(posedge clk_core);
    restore_configuration(configuration);
    queue_frame(configuration, STYLE_SCENE);
    wait_for_drain(200000);

    // core reset in each register clock cycle of a read and of a write
    for (int operation = 0; operation < 2; operation++) begin
      for (int cycle = 0; cycle < 8; cycle++) begin
        fork
          register_operation_in_flight(operation, operation == 1 ? ADDRESS_CURVE0 + 8'h8 : ADDRESS_FRAME,
                                       random_word(STREAM_TEST));
          begin
            repeat (cycle + 1) @(posedge clk_reg);
            #(register_period_ns * 0.01 * real'(random_range(STREAM_TEST, 5, 95)));
            core_reset_pulse(core_period_ns * real'(random_range(STREAM_TEST, 4, 7)));
          end
        join
        resolve_uncertain_registers();
        restore_configuration(configuration);
      end
    end

    // register port reset alone in each phase of a transfer, with the stream running
    queue_frame(configuration, STYLE_SCENE);
    queue_frame(configuration, STYLE_SCENE);
    for (int operation = 0; operation < 2; operation++) begin
      for (int cycle = 0; cycle < 10; cycle++) begin
        fork
          register_operation_in_flight(operation, operation == 1 ? ADDRESS_CURVE0 + 8'hC : ADDRESS_RELAX,
                                       random_word(STREAM_TEST));
          begin
            repeat (cycle + 1) @(posedge clk_reg);
            #(register_period_ns * 0.01 * real'(random_range(STREAM_TEST, 5, 95)));
            register_reset_pulse(register_period_ns * real'(random_range(STREAM_TEST, 4, 6)));
          end
        join
        register_access(1'b0, ADDRESS_FRAME, 32'h0, value, completed);
        if (!completed) report_error("no access completed in the first cycle after a register port reset");
        resolve_uncertain_registers();
      end
    end
    write_register(ADDRESS_CURVE0 + 8'hC, configuration.curve[3]);
    wait_for_drain(200000);

    // both resets together in mid traffic
    queue_frame(configuration, STYLE_SCENE);
    source_hold_frame_start = 1'b1;
    queue_frame(configuration, STYLE_SCENE);
    source_hold_frame_start = 1'b0;
    wait_input_beats(random_range(STREAM_TEST, 1100, 1900));
    source_hold_frame_start = 1'b1;
    wait_core_fraction();
    both_resets_pulse(core_period_ns * 6.0, register_period_ns * 5.0);
    check_register(ADDRESS_STATUS);
    restore_configuration(configuration);
    source_hold_frame_start = 1'b0;
    wait_for_drain(200000);
  endtask

  task automatic test_reset_min();
    configuration_t configuration;
    logic [31:0] value;
    bit completed;
    int quiet_output_cycles;
    int release_cycle;
    int first_offset;
    int last_offset;

    // random start state
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    random_axis_inputs = 1'b1;
    random_sink = 1'b1;
    fork
      begin
        repeat (6) begin
          @(posedge clk_reg);
          reg_req <= random_percent(STREAM_REGISTER, 50);
          reg_write <= random_percent(STREAM_REGISTER, 50);
          reg_addr <= 8'(random_word(STREAM_REGISTER));
          reg_wdata <= random_word(STREAM_REGISTER);
          scan_in <= 8'(random_word(STREAM_REGISTER));
        end
      end
    join
    wait_core_fraction();
    fork
      both_resets_pulse(minimum_core_reset_ns(), minimum_register_reset_ns());
      begin
        #(0.001);
        random_axis_inputs = 1'b0;
        random_sink = 1'b0;
      end
    join
    scan_in <= '0;
    repeat (3) @(posedge clk_core);
    checks_enabled = 1'b1;
    learn_info();
    configuration = plain_configuration(1, 16, 2);
    run_frames(configuration, STYLE_SCENE, 1);

    // core reset alone from random stream traffic
    random_axis_inputs = 1'b1;
    random_sink = 1'b1;
    repeat (300) @(posedge clk_core);
    wait_core_fraction();
    fork
      core_reset_pulse(minimum_core_reset_ns());
      begin
        @(posedge clk_core);
        random_axis_inputs = 1'b0;
        random_sink = 1'b0;
      end
    join
    restore_configuration(configuration);
    run_frames(configuration, STYLE_SCENE, 1);

    // each reset at its minimum length in each register clock cycle of a transfer
    queue_frame(configuration, STYLE_SCENE);
    queue_frame(configuration, STYLE_SCENE);
    for (int which = 0; which < 3; which++) begin
      for (int cycle = 0; cycle < 9; cycle++) begin
        fork
          register_operation_in_flight(cycle % 2, cycle % 2 == 1 ? ADDRESS_PENALTY1 : ADDRESS_CURVE0,
                                       random_word(STREAM_TEST));
          begin
            repeat (cycle + 1) @(posedge clk_reg);
            #(register_period_ns * 0.01 * real'(random_range(STREAM_TEST, 5, 95)));
            if (which != 0) source_hold_frame_start = 1'b1;
            case (which)
              0: register_reset_pulse(minimum_register_reset_ns());
              1: core_reset_pulse(minimum_core_reset_ns());
              default: both_resets_pulse(minimum_core_reset_ns(), minimum_register_reset_ns());
            endcase
          end
        join
        register_access(1'b0, ADDRESS_FRAME, 32'h0, value, completed);
        if (!completed) report_error("no access completed in the first cycle after a reset");
        resolve_uncertain_registers();
        if (which != 0) begin
          source_queue.delete();
          restore_configuration(configuration);
          queue_frame(configuration, STYLE_SCENE);
          source_hold_frame_start = 1'b0;
        end
      end
      wait_for_drain(200000);
      write_register(ADDRESS_PENALTY1, configuration.penalty[1]);
      write_register(ADDRESS_CURVE0, configuration.curve[0]);
      queue_frame(configuration, STYLE_SCENE);
    end
    wait_for_drain(200000);

    // core reset at each cycle of a short tile's relaxation, with no input after it
    for (int position = 0; position < 180; position++) begin
      configuration = plain_configuration(1, 5, 1);
      write_register(ADDRESS_FRAME, configuration.frame);
      write_register(ADDRESS_RELAX, configuration.relax);
      write_register(ADDRESS_COMMIT, 32'h1);
      queue_frame(configuration, STYLE_RANDOM);
      while (source_queue.size() > 0) @(posedge clk_core);
      repeat (position) @(posedge clk_core);
      wait_core_fraction();
      core_reset_pulse(minimum_core_reset_ns());
      quiet_output_cycles = 0;
      repeat (position == 179 ? 5000 : 300) begin
        @(posedge clk_core);
        if (m_axis_tvalid === 1'b1) quiet_output_cycles++;
      end
      if (quiet_output_cycles != 0) begin
        report_error($sformatf("m_axis_tvalid high in %0d cycles with no input after a core reset %0d cycles into relaxation",
                               quiet_output_cycles, position));
      end
    end

    // core reset at each cycle from a tile's last beat into its relaxation
    // A checked frame follows every reset. The sweep above cuts each tile it starts, so it cannot
    // show a reset that leaves state behind for the next relaxation.
    configuration = plain_configuration(1, 5, 1);
    apply_configuration(configuration, 1'b1);
    for (int offset = 0; offset < 16; offset++) begin
      source_hold_last = 1'b1;
      queue_frame(configuration, STYLE_RANDOM);
      while (source_queue.size() > 1 || source_presenting) @(posedge clk_core);
      source_hold_last = 1'b0;
      repeat (offset) @(posedge clk_core);
      wait_core_fraction();
      core_reset_pulse(minimum_core_reset_ns());
      run_frames(configuration, STYLE_RANDOM, 1);
    end

    // core reset at each cycle of a tile's output
    // A reset whose first edge meets the read of a tile's first or last word can leave that word's
    // flag in the output, to show on the next tile while TVALID is low. A checked frame follows
    // every reset.
    source_hold_last = 1'b1;
    queue_frame(configuration, STYLE_RANDOM);
    while (source_queue.size() > 1 || source_presenting) @(posedge clk_core);
    source_hold_last = 1'b0;
    release_cycle = core_cycle;
    wait_for_drain(200000);
    first_offset = tile_start_cycles[$] - release_cycle - 8;
    last_offset = tile_end_cycles[$] - release_cycle;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      source_hold_last = 1'b1;
      queue_frame(configuration, STYLE_RANDOM);
      while (source_queue.size() > 1 || source_presenting) @(posedge clk_core);
      source_hold_last = 1'b0;
      repeat (offset) @(posedge clk_core);
      wait_core_fraction();
      core_reset_pulse(minimum_core_reset_ns());
      run_frames(configuration, STYLE_RANDOM, 1);
    end

    // scan mode passes the raw core reset to the ports at once
    @(posedge clk_core);
    #(core_period_ns * 0.1);
    scan_mode = 1'b1;
    #(core_period_ns * 0.1);
    if (s_axis_tready !== 1'b1) report_error("s_axis_tready low in an idle block");
    fork
      core_reset_pulse(minimum_core_reset_ns());
      begin
        #(core_period_ns * 0.1);
        if (s_axis_tready !== 1'b0) report_error("s_axis_tready still high after rst_core_n fell in scan mode");
      end
    join
    scan_mode = 1'b0;
    wait_core_fraction();
    core_reset_pulse(minimum_core_reset_ns());
    run_frames(plain_configuration(1, 5, 1), STYLE_SCENE, 1);
  endtask

  task automatic test_directed();
    configuration_t configuration;
    logic [3:0][31:0] curve;
    logic [1:0][31:0] penalty;
    input_beat_t beat;
    int checked_before;
    logic [31:0] value;

    run_case("row0_clip");
    run_case("ties");

    // single-tile frames with the source idle after the last beat
    configuration = plain_configuration(1, 16, 4);
    apply_configuration(configuration, 1'b1);
    sink_ready_percent = 0;
    queue_frame(configuration, STYLE_SCENE);
    while (source_queue.size() > 0) @(posedge clk_core);
    repeat (50) @(posedge clk_core);
    check_status_idle(1'b0);
    sink_ready_percent = 100;
    wait_for_drain(50000);
    check_status_idle(1'b1);
    for (int frame = 0; frame < 3; frame++) queue_frame(configuration, STYLE_RANDOM);
    wait_for_drain(50000);
    run_frames(plain_configuration(3, 16, 4), STYLE_SCENE, 1);
    run_frames(plain_configuration(1, 1, 3), STYLE_SCENE, 1);

    // IDLE while a tile closes
    // The block is drained before each tile, and the last beat is released at a swept offset from
    // the STATUS read, so that the read lands in each cycle around the tile's hand-over.
    apply_configuration(plain_configuration(1, 1, 1), 1'b1);
    for (int offset = 0; offset < 32; offset++) begin
      configuration = plain_configuration(1, offset % 2 == 0 ? 1 : 3, 1);
      write_register(ADDRESS_FRAME, configuration.frame);
      write_register(ADDRESS_COMMIT, 32'h1);
      source_hold_last = 1'b1;
      queue_frame(configuration, STYLE_RANDOM);
      while (source_queue.size() > 1 || source_presenting) @(posedge clk_core);
      @(posedge clk_reg);
      #(register_period_ns * 0.1);
      fork
        read_register(ADDRESS_STATUS, value);
        begin
          repeat (offset) @(posedge clk_core);
          source_hold_last = 1'b0;
        end
      join
      if (value[1] !== 1'b0) begin
        report_error($sformatf("STATUS.IDLE read 1 with a tile in the block (last beat released %0d cycles into the read)",
                               offset));
      end
      wait_for_drain(20000);
    end

    // row 0 against the tile above with data terms near the top of their range
    curve = '0;
    curve[0][13:8] = 6'd4;
    penalty = '0;
    penalty[0][4 * 2 +: 4] = 4'd10;
    penalty[0][4 * 6 +: 4] = 4'd5;
    penalty[1][4 * 2 +: 4] = 4'd2;
    penalty[1][4 * 6 +: 4] = 4'd2;
    configuration = make_configuration(1, 32, 1, 0, curve, penalty);
    apply_configuration(configuration, 1'b1);
    for (int row = 0; row < 32; row++) begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        beat.data = '0;
        if (row < 16) beat.data[39:0] = {10'd500, 10'd0, 10'd500, 10'd500};
        else begin
          beat.data[39:0] = {10'd1023, 10'd1023, 10'd1010, 10'd1000};
          beat.data[48:40] = 9'd1;
        end
        beat.tuser = row == 0 && column == 0;
        beat.tlast = row % 16 == 15 && column == TILE_COLUMNS - 1;
        source_queue.push_back(beat);
      end
    end
    captured_beats.delete();
    capture_enabled = 1'b1;
    wait_for_drain(50000);
    capture_enabled = 1'b0;
    if (captured_beats.size() != 64) begin
      report_error($sformatf("row 0 case gave %0d beats, expected 64", captured_beats.size()));
    end else begin
      for (int index = 0; index < 64; index++) begin
        if (captured_beats[index].data !== (index == 32 || index == 33 ? {32{2'd1}} : index < 32 ? {32{2'd2}} : 64'h0)) begin
          report_error($sformatf("row 0 case beat %0d: %h", index, captured_beats[index].data));
        end
      end
    end

    // costs above 4,095, with every weight at 63 and penalties near 15
    for (int frame = 0; frame < 2; frame++) begin
      curve = {4{32'h3F3F_3F3F}};
      for (int entry = 0; entry < 16; entry++) begin
        penalty[entry / 8][4 * (entry % 8) +: 4] = 4'(random_range(STREAM_TEST, frame == 0 ? 15 : 12, 15));
      end
      run_frames(make_configuration(1, 32, 2, 0, curve, penalty), STYLE_RANDOM, 1);
    end

    // heavy ties
    for (int frame = 0; frame < 2; frame++) begin
      configuration = random_configuration(2, 20, 4);
      if (frame == 1) configuration.penalty = {16{4'(random_range(STREAM_TEST, 0, 3))}};
      run_frames(configuration, STYLE_TIES, 1);
    end

    // tie rule enable, which only the revised design implements
    if (revision == 1) run_case("eco_ties");
    write_register(ADDRESS_CONTROL, 32'h1);
    check_register(ADDRESS_CONTROL);
    run_frames(configuration, STYLE_TIES, 1);
    write_register(ADDRESS_CONTROL, 32'h0);
    check_register(ADDRESS_CONTROL);
  endtask

  task automatic test_soak();
    configuration_t configuration;
    int cycles;
    int action;
    logic [31:0] value;
    int soak_cycles;
    int position;

    soak_cycles = 150000;
    void'($value$plusargs("soak_cycles=%d", soak_cycles));
    source_junk = 1'b1;
    reset_all();
    configuration = random_configuration(3, 40, 4);
    apply_configuration(configuration, 1'b1);
    while (core_cycle < soak_cycles && error_count == 0) begin
      action = random_range(STREAM_TEST, 0, 99);
      source_valid_percent = random_range(STREAM_TEST, 40, 100);
      sink_ready_percent = random_range(STREAM_TEST, 20, 100);
      random_sink = random_percent(STREAM_TEST, 20);
      if (action < 15) begin
        // new configuration between frames
        while (source_queue.size() > 0) @(posedge clk_core);
        configuration = random_configuration(3, 40, 5);
        apply_configuration(configuration, 1'b1);
        queue_frame(configuration, random_range(STREAM_TEST, 0, 2));
      end else if (action < 22) begin
        // misplaced flag
        make_frame(configuration, STYLE_SCENE);
        position = random_range(STREAM_TEST, 0, frame_beats.size() - 1);
        if (random_percent(STREAM_TEST, 50)) frame_beats[position].tlast = !frame_beats[position].tlast;
        else frame_beats[0].tuser = 1'b0;
        send_frame_beats(-1);
        queue_frame(configuration, STYLE_SCENE);
      end else if (action < 27) begin
        // frame cut by a TUSER
        make_frame(configuration, STYLE_RANDOM);
        send_frame_beats(random_range(STREAM_TEST, 1, frame_beats.size() - 1));
        queue_frame(configuration, STYLE_SCENE);
      end else if (action < 31) begin
        // core reset in mid traffic
        queue_frame(configuration, STYLE_SCENE);
        wait_input_beats(random_range(STREAM_TEST, 1, 1500));
        source_hold_frame_start = 1'b1;
        wait_core_fraction();
        core_reset_pulse(core_period_ns * real'(random_range(STREAM_TEST, 4, 12)));
        restore_configuration(configuration);
        source_hold_frame_start = 1'b0;
      end else if (action < 35) begin
        // register port reset in a transfer
        fork
          register_operation_in_flight(random_range(STREAM_TEST, 0, 1), ADDRESS_PENALTY0, configuration.penalty[0]);
          begin
            repeat (random_range(STREAM_TEST, 1, 10)) @(posedge clk_reg);
            #(register_period_ns * 0.5);
            register_reset_pulse(register_period_ns * real'(random_range(STREAM_TEST, 4, 8)));
          end
        join
        resolve_uncertain_registers();
        write_register(ADDRESS_PENALTY0, configuration.penalty[0]);
      end else if (action < 45) begin
        read_register(8'(random_word(STREAM_TEST)), value);
        check_register(ADDRESS_STATUS);
        if (random_percent(STREAM_TEST, 50)) write_register(ADDRESS_STATUS, 32'h1);
      end else begin
        queue_frame(configuration, random_range(STREAM_TEST, 0, 2));
      end
      while (source_queue.size() > 3000) @(posedge clk_core);
    end
    source_valid_percent = 100;
    sink_ready_percent = 100;
    random_sink = 1'b0;
    wait_for_drain(400000);
  endtask

  // END OF RUN
  bit finishing = 1'b0;

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    if (output_beats_checked == 0) report_error("no output beat was checked");
    if (expected_beats.size() != 0) report_error($sformatf("%0d expected output beats never came", expected_beats.size()));
    $display("SUMMARY test=%s seed=%0d beats_in=%0d discarded=%0d beats_out=%0d tiles=%0d dropped=%0d frames=%0d framing_errors=%0d reads=%0d reference_beats=%0d errors=%0d time_us=%0d",
             test_name, seed, input_beats_accepted, input_beats_discarded, output_beats_checked, tiles_expected,
             tiles_dropped, frames_started, framing_errors_seen, register_reads_checked, reference_beats_compared,
             error_count, $time / 1000);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #0;
    seed_random(seed);
    reset_registers();
    case (test_name)
      "workload": test_workload();
      "passes": test_passes();
      "width": test_width();
      "short_rows": test_short_rows();
      "backpressure": test_backpressure();
      "framing": test_framing();
      "config": test_config();
      "reset_traffic": test_reset_traffic();
      "reset_min": test_reset_min();
      "directed": test_directed();
      "soak": test_soak();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    // late or extra beats
    source_valid_percent = 100;
    sink_ready_percent = 100;
    random_sink = 1'b0;
    wait_for_drain(400000);
    repeat (4000) @(posedge clk_core);
    finish_run();
  end

endmodule
