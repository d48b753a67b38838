// Occlusion classifier top level.
module occ #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // Block stream in
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  // Label stream out
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         m_axis_tready,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched in layout, which connects scan_en and scan_in and drives scan_out.
  assign scan_out = 8'd0;

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic reg_reset_n;
  logic reg_reset_core_n;

  occ_reset_sync core_reset_sync (
    .clock      (clk_core),
    .reset_in_n (rst_core_n),
    .scan_mode  (scan_mode),
    .reset_out_n(core_reset_n)
  );

  occ_reset_sync reg_reset_sync (
    .clock      (clk_reg),
    .reset_in_n (rst_reg_n),
    .scan_mode  (scan_mode),
    .reset_out_n(reg_reset_n)
  );

  occ_reset_sync reg_reset_core_sync (
    .clock      (clk_core),
    .reset_in_n (rst_reg_n),
    .scan_mode  (scan_mode),
    .reset_out_n(reg_reset_core_n)
  );

  // REGISTERS
  logic        frame_start;
  logic        framing_error;
  logic        idle;
  logic [5:0]  cfg_width_tiles;
  logic [10:0] cfg_height_rows;
  logic [3:0]  cfg_passes;
  logic [3:0]  cfg_curve_shift;
  logic [95:0] cfg_curve;
  logic [63:0] cfg_penalty;

  occ_regs #(.LANES(LANES)) regs (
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

  // INGEST
  logic         load_buffer;
  logic         load_allowed;
  logic         tile_loaded;
  logic [3:0]   tile_passes;
  logic [63:0]  tile_penalty;
  logic [4:0]   tile_rows_present;
  logic         tile_frame_first;
  logic [127:0] above_labels_0;
  logic [127:0] above_labels_1;
  logic         write_a_valid;
  logic         write_a_buffer;
  logic [3:0]   write_a_row;
  logic [5:0]   write_a_column;
  logic [63:0]  write_a_data;
  logic         write_b_valid;
  logic         write_b_buffer;
  logic [3:0]   write_b_row;
  logic [5:0]   write_b_column;
  logic [63:0]  write_b_data;
  logic         init_write_valid;
  logic [5:0]   init_write_address;
  logic [63:0]  init_write_data;
  logic         init_write_ready;
  logic         ingest_idle;

  occ_ingest #(.LANES(LANES)) ingest (
    .clk_core          (clk_core),
    .core_reset_n      (core_reset_n),
    .scan_mode         (scan_mode),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tready     (s_axis_tready),
    .cfg_width_tiles   (cfg_width_tiles),
    .cfg_height_rows   (cfg_height_rows),
    .cfg_passes        (cfg_passes),
    .cfg_curve_shift   (cfg_curve_shift),
    .cfg_curve         (cfg_curve),
    .cfg_penalty       (cfg_penalty),
    .frame_start       (frame_start),
    .framing_error     (framing_error),
    .idle              (ingest_idle),
    .load_buffer       (load_buffer),
    .load_allowed      (load_allowed),
    .tile_loaded       (tile_loaded),
    .tile_passes       (tile_passes),
    .tile_penalty      (tile_penalty),
    .tile_rows_present (tile_rows_present),
    .tile_frame_first  (tile_frame_first),
    .above_labels_0    (above_labels_0),
    .above_labels_1    (above_labels_1),
    .write_a_valid     (write_a_valid),
    .write_a_buffer    (write_a_buffer),
    .write_a_row       (write_a_row),
    .write_a_column    (write_a_column),
    .write_a_data      (write_a_data),
    .write_b_valid     (write_b_valid),
    .write_b_buffer    (write_b_buffer),
    .write_b_row       (write_b_row),
    .write_b_column    (write_b_column),
    .write_b_data      (write_b_data),
    .init_write_valid  (init_write_valid),
    .init_write_address(init_write_address),
    .init_write_data   (init_write_data),
    .init_write_ready  (init_write_ready)
  );

  // SEQUENCER
  localparam int GROUP_BITS = $clog2(occ_pkg::TILE_ROWS / LANES);

  logic [LANES-1:0]                  schedule_valid;
  logic [LANES-1:0][5:0]             schedule_position;
  logic [LANES-1:0][GROUP_BITS-1:0]  schedule_group;
  logic [LANES-1:0]                  schedule_group_real;
  logic [LANES-1:0]                  schedule_next_real;
  logic [LANES-1:0]                  schedule_previous_real;
  logic                              relax_buffer;
  logic [63:0]                       relax_penalty;
  logic [3:0]                        relax_last_row;
  logic [127:0]                      relax_above_labels;
  logic [1:0]                        output_pending;
  logic                              output_buffer;
  logic                              output_tile_valid;
  logic [3:0]                        output_last_row;
  logic                              output_frame_first;
  logic                              output_tile_done;
  logic                              output_busy;
  logic                              sequencer_idle;

  occ_sequencer #(.LANES(LANES)) sequencer (
    .clock                 (clk_core),
    .reset_n               (core_reset_n),
    .load_buffer           (load_buffer),
    .load_allowed          (load_allowed),
    .tile_loaded           (tile_loaded),
    .tile_passes           (tile_passes),
    .tile_penalty          (tile_penalty),
    .tile_rows_present     (tile_rows_present),
    .tile_frame_first      (tile_frame_first),
    .above_labels_0        (above_labels_0),
    .above_labels_1        (above_labels_1),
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
    .idle                  (sequencer_idle)
  );

  assign idle = ingest_idle & sequencer_idle;

  // COST BANKS
  logic [LANES-1:0]         bank_read_valid;
  logic [LANES-1:0][3:0]    bank_read_row;
  logic [LANES-1:0][5:0]    bank_read_column;
  logic [LANES-1:0][63:0]   bank_read_data;

  occ_cost_banks #(.LANES(LANES)) cost_banks (
    .clock         (clk_core),
    .reset_n       (core_reset_n),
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

  // LABEL PLANE
  logic [LANES-1:0]         plane_read_valid;
  logic [LANES-1:0][5:0]    plane_read_address;
  logic [LANES-1:0]         plane_write_valid;
  logic [LANES-1:0][5:0]    plane_write_address;
  logic [LANES-1:0][63:0]   plane_write_data;
  logic [63:0]              plane_read_data;
  logic                     output_read_valid;
  logic [5:0]               output_read_address;
  logic                     output_read_ready;

  occ_label_plane #(.LANES(LANES)) label_plane (
    .clock              (clk_core),
    .reset_n            (core_reset_n),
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

  // LANES
  // Lane 0 takes its up labels from the last lane, and every other lane takes the w_up of the
  // block below from the next lane's word.
  logic [LANES-1:0][1:0] lane_label;
  logic [LANES-1:0][1:0] lane_down_label;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int PREVIOUS = (lane + LANES - 1) % LANES;
    localparam int NEXT = (lane + 1) % LANES;

    logic [5:0] down_weight;
    logic [1:0] down_label;

    if (lane == LANES - 1) begin : last
      assign down_weight = '0;
      assign down_label = '0;
    end else begin : inner
      assign down_weight = bank_read_data[NEXT][occ_pkg::W_UP_LSB +: occ_pkg::WEIGHT_BITS];
      assign down_label = lane_down_label[NEXT];
    end

    occ_lane #(.LANES(LANES), .LANE(lane)) relax_lane (
      .clock                 (clk_core),
      .reset_n               (core_reset_n),
      .scan_mode             (scan_mode),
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
      .up_label_in           (lane_label[PREVIOUS]),
      .label_out             (lane_label[lane]),
      .down_label_out        (lane_down_label[lane]),
      .relax_last_row        (relax_last_row),
      .above_labels          (relax_above_labels),
      .bank_read_data        (bank_read_data[lane]),
      .down_weight_in        (down_weight),
      .down_label_in         (down_label)
    );
  end

  // OUTPUT
  occ_output label_output (
    .clock           (clk_core),
    .reset_n         (core_reset_n),
    .scan_mode       (scan_mode),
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

endmodule
