`timescale 1ns/1ps

module top_smoke_tb;

  parameter int LANES = 4;

  localparam int COLUMNS = 64;
  localparam int ROWS = 16;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #(2.3);
    forever #(4.93) clk_reg = ~clk_reg;
  end

  // DEVICE UNDER TEST
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         m_axis_tready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [7:0]   scan_out;

  occ #(.LANES(LANES)) dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endfunction

  // REGISTER MASTER
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (!reg_ack && waited < 1000);
    if (!reg_ack) fail($sformatf("no acknowledge for word %h", address));
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack && waited < 1000);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'd0, data);
  endtask

  // TILE CONTENT AND CONFIGURATION
  logic [9:0]        data_term [ROWS][COLUMNS][4];
  logic signed [8:0] vector [ROWS][COLUMNS][4];
  logic [5:0]        curve [16];
  logic [3:0]        penalty [4][4];
  logic [3:0]        curve_shift;

  // REFERENCE MODEL
  logic [1:0] expected_label [ROWS][COLUMNS];

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int weight(input int row_a, input int column_a, input int row_b, input int column_b);
    int distance = 0;
    int index;
    for (int component = 0; component < 4; component++) begin
      distance += magnitude(int'(vector[row_a][column_a][component]) - int'(vector[row_b][column_b][component]));
    end
    index = distance >> curve_shift;
    if (index > 15) index = 15;
    return curve[index];
  endfunction

  function automatic int lowest(input int cost [4]);
    int best = 0;
    for (int label = 1; label < 4; label++) begin
      if (cost[label] < cost[best]) best = label;
    end
    return best;
  endfunction

  task automatic relax_tile(input int passes);
    int cost [4];
    int weight_up;
    int weight_left;
    int weight_right;
    int weight_down;
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        for (int label = 0; label < 4; label++) cost[label] = data_term[row][column][label];
        expected_label[row][column] = 2'(lowest(cost));
      end
    end
    for (int pass = 0; pass < passes; pass++) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          weight_up = (row == 0) ? 0 : weight(row, column, row - 1, column);
          weight_left = (column == 0) ? 0 : weight(row, column, row, column - 1);
          weight_right = (column == COLUMNS - 1) ? 0 : weight(row, column + 1, row, column);
          weight_down = (row == ROWS - 1) ? 0 : weight(row + 1, column, row, column);
          for (int label = 0; label < 4; label++) begin
            cost[label] = data_term[row][column][label];
            if (row > 0) cost[label] += weight_up * penalty[label][expected_label[row-1][column]];
            if (column > 0) cost[label] += weight_left * penalty[label][expected_label[row][column-1]];
            if (column < COLUMNS - 1) cost[label] += weight_right * penalty[label][expected_label[row][column+1]];
            if (row < ROWS - 1) cost[label] += weight_down * penalty[label][expected_label[row+1][column]];
          end
          expected_label[row][column] = 2'(lowest(cost));
        end
      end
    end
  endtask

  // STREAMS
  int beats_out = 0;
  realtime last_beat_time = 0;

  task automatic send_tile();
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        s_axis_tdata <= {52'd0,
                         vector[row][column][3], vector[row][column][2], vector[row][column][1], vector[row][column][0],
                         data_term[row][column][3], data_term[row][column][2],
                         data_term[row][column][1], data_term[row][column][0]};
        s_axis_tuser <= (row == 0 && column == 0);
        s_axis_tlast <= (row == ROWS - 1 && column == COLUMNS - 1);
        s_axis_tvalid <= 1'b1;
        do @(posedge clk_core); while (!s_axis_tready);
      end
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tuser <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  // Output check with some back-pressure
  always @(posedge clk_core) begin
    if (rst_core_n) begin
      m_axis_tready <= ($urandom_range(0, 3) != 0);
    end
    if (m_axis_tvalid && m_axis_tready) begin
      int row;
      int half;
      row = beats_out / 2;
      half = beats_out % 2;
      if (beats_out >= 2 * ROWS) begin
        fail("more output beats than the tile has");
      end else begin
        if (m_axis_tuser !== (beats_out == 0)) fail($sformatf("m_axis_tuser %b on beat %0d", m_axis_tuser, beats_out));
        if (m_axis_tlast !== (beats_out == 2 * ROWS - 1)) fail($sformatf("m_axis_tlast %b on beat %0d", m_axis_tlast, beats_out));
        for (int index = 0; index < 32; index++) begin
          if (m_axis_tdata[2*index +: 2] !== expected_label[row][32*half+index]) begin
            fail($sformatf("label (%0d,%0d) is %0d, expected %0d", row, 32 * half + index,
                           m_axis_tdata[2*index +: 2], expected_label[row][32*half+index]));
          end
        end
      end
      beats_out++;
      last_beat_time = $realtime;
    end
  end

  // SEQUENCE
  initial begin
    int seed;
    int passes;
    int waited;
    logic [31:0] data;
    logic [31:0] word;

    seed = 1;
    passes = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("passes=%d", passes));
    void'($urandom(seed));

    // Random tile with a programmed curve and penalty table
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        for (int label = 0; label < 4; label++) begin
          data_term[row][column][label] = 10'($urandom_range(0, 400));
          vector[row][column][label] = 9'($urandom_range(0, 511));
        end
      end
    end
    for (int entry = 0; entry < 16; entry++) curve[entry] = 6'($urandom_range(0, 63));
    for (int own = 0; own < 4; own++) begin
      for (int neighbour = 0; neighbour < 4; neighbour++) begin
        penalty[own][neighbour] = (own == neighbour) ? 4'd0 : 4'($urandom_range(1, 15));
      end
    end
    curve_shift = 4'($urandom_range(2, 5));
    relax_tile(passes);

    // Reset
    #(50);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);

    // Configuration
    read_register(8'h2C, data);
    if (data !== 32'(LANES)) fail($sformatf("INFO %h, expected %0d lanes in the base revision", data, LANES));
    write_register(8'h0C, {5'd0, 11'd16, 10'd0, 6'd1});
    write_register(8'h10, {20'd0, curve_shift, 4'd0, 4'(passes)});
    for (int index = 0; index < 4; index++) begin
      word = '0;
      for (int entry = 0; entry < 4; entry++) word[8*entry +: 6] = curve[4*index+entry];
      write_register(8'h14 + 8'(4 * index), word);
    end
    for (int index = 0; index < 2; index++) begin
      word = '0;
      for (int own = 0; own < 2; own++) begin
        for (int neighbour = 0; neighbour < 4; neighbour++) begin
          word[4*(4*own+neighbour) +: 4] = penalty[2*index+own][neighbour];
        end
      end
      write_register(8'h24 + 8'(4 * index), word);
    end
    write_register(8'h04, 32'h1);
    read_register(8'h04, data);
    if (data !== 32'h1) fail("COMMIT not pending after the write");

    // One tile in, 32 beats out
    send_tile();
    waited = 0;
    while (beats_out < 2 * ROWS && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (100) @(posedge clk_core);
    if (beats_out != 2 * ROWS) fail($sformatf("%0d output beats, expected %0d", beats_out, 2 * ROWS));
    $display("%0d output beats, last at %0t", beats_out, last_beat_time);

    read_register(8'h04, data);
    if (data !== 32'h0) fail("COMMIT still pending after the frame start");
    read_register(8'h08, data);
    if (data !== 32'h2) fail($sformatf("STATUS %h after the tile, expected idle without error", data));
    if (scan_out !== 8'd0) fail("scan_out is not tied low");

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
    #(200us);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
