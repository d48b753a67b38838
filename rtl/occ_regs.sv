// Register file with double-buffered configuration and its register port crossing.
module occ_regs #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        core_reset_n,
  input  logic        reg_reset_n,
  input  logic        reg_reset_core_n,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Block status
  input  logic        frame_start,
  input  logic        framing_error,
  input  logic        idle,

  // Active configuration
  output logic [5:0]  cfg_width_tiles,
  output logic [10:0] cfg_height_rows,
  output logic [3:0]  cfg_passes,
  output logic [3:0]  cfg_curve_shift,
  output logic [95:0] cfg_curve,
  output logic [63:0] cfg_penalty
);

  // WORD ADDRESSES
  localparam logic [5:0] WORD_COMMIT = 6'd1;
  localparam logic [5:0] WORD_STATUS = 6'd2;
  localparam logic [5:0] WORD_FRAME = 6'd3;
  localparam logic [5:0] WORD_RELAX = 6'd4;
  localparam logic [5:0] WORD_CURVE0 = 6'd5;
  localparam logic [5:0] WORD_CURVE1 = 6'd6;
  localparam logic [5:0] WORD_CURVE2 = 6'd7;
  localparam logic [5:0] WORD_CURVE3 = 6'd8;
  localparam logic [5:0] WORD_PENALTY0 = 6'd9;
  localparam logic [5:0] WORD_PENALTY1 = 6'd10;
  localparam logic [5:0] WORD_INFO = 6'd11;

  // RESET VALUES
  localparam logic [5:0] WIDTH_RESET = 6'd30;
  localparam logic [10:0] HEIGHT_RESET = 11'd1080;
  localparam logic [3:0] PASSES_RESET = 4'd8;
  localparam logic [3:0] CURVE_SHIFT_RESET = 4'd2;
  localparam logic [3:0] REVISION = 4'd0;

  function automatic logic [95:0] curve_reset();
    for (int entry = 0; entry < 16; entry++) begin
      curve_reset[6*entry +: 6] = 6'(4 * entry);
    end
  endfunction

  function automatic logic [63:0] penalty_reset();
    for (int own = 0; own < 4; own++) begin
      for (int neighbour = 0; neighbour < 4; neighbour++) begin
        penalty_reset[4*(4*own+neighbour) +: 4] = (own == neighbour) ? 4'd0 : 4'd4;
      end
    end
  endfunction

  localparam logic [95:0] CURVE_RESET = curve_reset();
  localparam logic [63:0] PENALTY_RESET = penalty_reset();

  // CROSSING FROM THE REGISTER CLOCK
  logic        request;
  logic        request_write;
  logic [5:0]  request_word;
  logic [31:0] request_data;
  logic        request_core;
  logic        acknowledge_core;
  logic [31:0] read_hold;

  occ_regs_port port (
    .clk_reg         (clk_reg),
    .reg_reset_n     (reg_reset_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_word    (request_word),
    .request_data    (request_data),
    .core_acknowledge(acknowledge_core),
    .core_read_data  (read_hold)
  );

  occ_sync_bit request_sync (
    .clock   (clk_core),
    .reset_n (reg_reset_core_n),
    .data_in (request),
    .data_out(request_core)
  );

  // CORE SIDE HANDSHAKE
  logic access;
  logic write_access;

  // The held word, write flag and data are only looked at while access is high.
  assign access = request_core & ~acknowledge_core & core_reset_n & reg_reset_core_n;
  assign write_access = access & request_write;

  always_ff @(posedge clk_core) begin
    if (!reg_reset_core_n) begin
      acknowledge_core <= 1'b0;
    end else if (access) begin
      acknowledge_core <= 1'b1;
    end else if (!request_core) begin
      acknowledge_core <= 1'b0;
    end
  end

  // STAGED SET
  logic [5:0]  staged_width;
  logic [10:0] staged_height;
  logic [3:0]  staged_passes;
  logic [3:0]  staged_curve_shift;
  logic [95:0] staged_curve;
  logic [63:0] staged_penalty;
  logic        commit_pending;
  logic        error_flag;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      staged_width <= WIDTH_RESET;
      staged_height <= HEIGHT_RESET;
    end else if (write_access && request_word == WORD_FRAME) begin
      staged_width <= request_data[5:0];
      staged_height <= request_data[26:16];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      staged_passes <= PASSES_RESET;
      staged_curve_shift <= CURVE_SHIFT_RESET;
    end else if (write_access && request_word == WORD_RELAX) begin
      staged_passes <= request_data[3:0];
      staged_curve_shift <= request_data[11:8];
    end
  end

  logic [3:0] write_curve;
  logic [1:0] write_penalty;

  for (genvar word = 0; word < 4; word++) begin : curve_enables
    assign write_curve[word] = write_access & (request_word == WORD_CURVE0 + 6'(word));
  end

  for (genvar word = 0; word < 2; word++) begin : penalty_enables
    assign write_penalty[word] = write_access & (request_word == WORD_PENALTY0 + 6'(word));
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      staged_curve <= CURVE_RESET;
    end else begin
      for (int entry = 0; entry < 16; entry++) begin
        if (write_curve[entry/4]) begin
          staged_curve[6*entry +: 6] <= request_data[8*(entry%4) +: 6];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      staged_penalty <= PENALTY_RESET;
    end else begin
      for (int word = 0; word < 2; word++) begin
        if (write_penalty[word]) begin
          staged_penalty[32*word +: 32] <= request_data;
        end
      end
    end
  end

  // COMMIT AND STATUS
  // A COMMIT write in the same cycle as a frame start stays pending for the next frame.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      commit_pending <= 1'b0;
    end else if (write_access && request_word == WORD_COMMIT && request_data[0]) begin
      commit_pending <= 1'b1;
    end else if (frame_start) begin
      commit_pending <= 1'b0;
    end
  end

  // A new error in the same cycle as the clearing write keeps the bit set.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      error_flag <= 1'b0;
    end else if (framing_error) begin
      error_flag <= 1'b1;
    end else if (write_access && request_word == WORD_STATUS && request_data[0]) begin
      error_flag <= 1'b0;
    end
  end

  // ACTIVE SET
  logic [5:0]  width_clamped;
  logic [10:0] height_clamped;
  logic [3:0]  passes_clamped;

  assign width_clamped = (staged_width == 6'd0) ? 6'd1 : (staged_width > 6'd32) ? 6'd32 : staged_width;
  assign height_clamped = (staged_height == 11'd0) ? 11'd1 : staged_height;
  assign passes_clamped = (staged_passes == 4'd0) ? 4'd1 : (staged_passes > 4'd12) ? 4'd12 : staged_passes;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      cfg_width_tiles <= WIDTH_RESET;
      cfg_height_rows <= HEIGHT_RESET;
      cfg_passes <= PASSES_RESET;
      cfg_curve_shift <= CURVE_SHIFT_RESET;
      cfg_curve <= CURVE_RESET;
      cfg_penalty <= PENALTY_RESET;
    end else if (frame_start && commit_pending) begin
      cfg_width_tiles <= width_clamped;
      cfg_height_rows <= height_clamped;
      cfg_passes <= passes_clamped;
      cfg_curve_shift <= staged_curve_shift;
      cfg_curve <= staged_curve;
      cfg_penalty <= staged_penalty;
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic [31:0] curve_word [4];

  for (genvar word = 0; word < 4; word++) begin : curve_read
    for (genvar entry = 0; entry < 4; entry++) begin : entries
      assign curve_word[word][8*entry +: 8] = {2'b00, staged_curve[24*word+6*entry +: 6]};
    end
  end

  always_comb begin
    case (request_word)
      WORD_COMMIT: read_value = {31'd0, commit_pending};
      WORD_STATUS: read_value = {30'd0, idle, error_flag};
      WORD_FRAME: read_value = {5'd0, staged_height, 10'd0, staged_width};
      WORD_RELAX: read_value = {20'd0, staged_curve_shift, 4'd0, staged_passes};
      WORD_CURVE0: read_value = curve_word[0];
      WORD_CURVE1: read_value = curve_word[1];
      WORD_CURVE2: read_value = curve_word[2];
      WORD_CURVE3: read_value = curve_word[3];
      WORD_PENALTY0: read_value = staged_penalty[31:0];
      WORD_PENALTY1: read_value = staged_penalty[63:32];
      WORD_INFO: read_value = {20'd0, REVISION, 4'd0, 4'(LANES)};
      default: read_value = 32'd0;
    endcase
  end

  // Writes leave the hold alone, so reg_rdata keeps the last read data.
  always_ff @(posedge clk_core) begin
    if (access && !request_write) begin
      read_hold <= read_value;
    end
  end

endmodule
