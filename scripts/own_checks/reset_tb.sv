`timescale 1ns/1ps

module reset_tb;

  localparam int TILE_BEATS = 1024;
  localparam int OUTPUT_BEATS = 32;
  localparam int RESET_CYCLES = 4;
  localparam logic [7:0] FRAME_ADDRESS = 8'h0C;
  localparam logic [31:0] FRAME_RESET = 32'h0438_001E;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #0.5 clk_core = ~clk_core;
  always #5 clk_reg = ~clk_reg;

  // DEVICE UNDER TEST
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire          m_axis_tuser;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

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
    .m_axis_tready (1'b1),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // STIMULUS AND EXPECTED BEATS
  logic [131:0] input_beats [TILE_BEATS];
  logic [67:0]  output_beats [OUTPUT_BEATS];
  int timeout_cycles;
  int tile_cycles;

  // RESETS
  // Each reset is held for exactly its minimum length, with both clocks running.
  logic core_released = 1'b0;
  logic reg_released = 1'b0;
  realtime core_release_time;
  realtime reg_release_time;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_released = 1'b1;
    core_release_time = $realtime;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_released = 1'b1;
    reg_release_time = $realtime;
  end

  // CONTROL OUTPUTS KNOWN
  int unknown_samples [5];
  int checked_samples = 0;
  string control_names [5] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "reg_ack"};
  realtime first_unknown [5];

  always @(negedge clk_core) begin
    logic [4:0] values;
    logic [4:0] watched;
    values = {reg_ack, m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axis_tready};
    watched = {reg_released, {4{core_released}}};
    if (core_released)
      checked_samples++;
    for (int index = 0; index < 5; index++) begin
      if (watched[index] && $isunknown(values[index])) begin
        if (unknown_samples[index] == 0)
          first_unknown[index] = $realtime;
        unknown_samples[index]++;
      end
    end
  end

  // INGEST
  int sent = 0;
  logic ingest_taken = 1'b0;

  always @(posedge clk_core)
    ingest_taken <= s_axis_tvalid && s_axis_tready === 1'b1;

  task automatic send_tile();
    while (sent < TILE_BEATS) begin
      @(negedge clk_core);
      if (ingest_taken)
        sent++;
      if (sent < TILE_BEATS) begin
        {s_axis_tuser, s_axis_tlast, s_axis_tdata} = input_beats[sent][129:0];
        s_axis_tvalid = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  endtask

  // OUTPUT
  int received = 0;
  int mismatches = 0;

  always @(posedge clk_core) begin
    if (core_released && m_axis_tvalid === 1'b1) begin
      if (received >= OUTPUT_BEATS) begin
        mismatches++;
        $display("extra output beat %0d: %h", received, {m_axis_tuser, m_axis_tlast, m_axis_tdata});
      end else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== output_beats[received][65:0]) begin
        mismatches++;
        if (mismatches <= 4)
          $display("output beat %0d: %h, expected %h", received, {m_axis_tuser, m_axis_tlast, m_axis_tdata},
                   output_beats[received][65:0]);
      end
      received++;
    end
  end

  // SEQUENCE
  string stimulus;
  string expected;

  initial begin
    int waited;
    logic [31:0] read_data;

    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("expected=%s", expected)
        || !$value$plusargs("timeout=%d", timeout_cycles) || !$value$plusargs("tile_cycles=%d", tile_cycles)) begin
      $display("BENCH FAIL: +stimulus, +expected, +timeout and +tile_cycles are required");
      $finish;
    end
    $readmemh(stimulus, input_beats);
    $readmemh(expected, output_beats);

    wait (core_released && reg_released);

    // Register read, started in the first clk_reg cycle after the reset ends.
    @(negedge clk_reg);
    reg_addr = FRAME_ADDRESS;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < timeout_cycles) begin
      @(negedge clk_reg);
      waited++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 2 * timeout_cycles) begin
      @(negedge clk_reg);
      waited++;
    end
    if (waited >= timeout_cycles)
      $display("RESULT register FAIL no acknowledge in %0d clk_reg cycles", timeout_cycles);
    else if (read_data !== FRAME_RESET)
      $display("RESULT register FAIL FRAME read %h, reset value %h", read_data, FRAME_RESET);
    else
      $display("RESULT register PASS FRAME read %h in %0d clk_reg cycles", read_data, waited);

    // One tile in and out, with the reset configuration.
    fork
      send_tile();
      begin
        repeat (tile_cycles) @(negedge clk_core);
      end
    join_any
    disable fork;
    waited = 0;
    while (received < OUTPUT_BEATS && waited < tile_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (8) @(negedge clk_core);
    if (sent < TILE_BEATS)
      $display("RESULT tile FAIL %0d of %0d beats accepted", sent, TILE_BEATS);
    else if (received != OUTPUT_BEATS || mismatches != 0)
      $display("RESULT tile FAIL %0d of %0d output beats, %0d differ from the model", received, OUTPUT_BEATS,
               mismatches);
    else
      $display("RESULT tile PASS %0d beats in, %0d beats out as the model, last at %0.1f ns", sent, received,
               $realtime);

    for (int index = 0; index < 5; index++) begin
      if (unknown_samples[index] != 0)
        $display("RESULT known_%s FAIL unknown in %0d samples from %0.1f ns", control_names[index],
                 unknown_samples[index], first_unknown[index]);
      else
        $display("RESULT known_%s PASS known in every clk_core cycle from %0.1f ns", control_names[index],
                 index == 4 ? reg_release_time : core_release_time);
    end
    $display("BENCH DONE %0d samples", checked_samples);
    $finish;
  end

endmodule
