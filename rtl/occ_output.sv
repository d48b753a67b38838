// Label stream master that reads each relaxed tile from the label plane.
module occ_output
  import occ_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_mode,

  // Sequencer
  input  logic                 tile_valid,
  input  logic                 tile_buffer,
  input  logic [ROW_BITS-1:0]  tile_last_row,
  input  logic                 tile_frame_first,
  output logic                 tile_done,
  output logic                 busy,

  // Label plane
  output logic                 read_valid,
  output logic [5:0]           read_address,
  input  logic                 read_ready,
  input  logic [WORD_BITS-1:0] read_data,

  // Label stream
  output logic [WORD_BITS-1:0] m_axis_tdata,
  output logic                 m_axis_tvalid,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tuser,
  input  logic                 m_axis_tready
);

  // STATE
  logic [4:0]           word;          // next word of the tile, {row, half}
  logic                 in_flight;     // a read returns this cycle
  logic                 in_flight_last;
  logic                 in_flight_user;
  logic                 head_valid;
  logic [WORD_BITS-1:0] head_data;
  logic                 head_last;
  logic                 head_user;
  logic                 tail_valid;
  logic [WORD_BITS-1:0] tail_data;
  logic                 tail_last;
  logic                 tail_user;

  // CLOCK GATE
  logic stream_clock;

  assign busy = in_flight || head_valid || tail_valid;

  occ_clock_gate gate (
    .clock      (clock),
    .enable     (tile_valid || busy || !reset_n),
    .test_enable(scan_mode),
    .gated_clock(stream_clock)
  );

  // PLANE READS
  // A read is issued only while the head, the tail and the read in flight hold at most one beat,
  // so the returning word always has an entry and m_axis_tready never reaches the plane.
  logic last_word;
  logic issue;

  assign last_word = word == {tile_last_row, 1'b1};
  assign read_valid = tile_valid && (2'(head_valid) + 2'(tail_valid) + 2'(in_flight)) < 2'd2;
  assign read_address = {tile_buffer, word};
  assign issue = read_valid && read_ready;
  assign tile_done = issue && last_word;

  always_ff @(posedge stream_clock) begin
    if (!reset_n) begin
      word <= '0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= issue;
      if (tile_done) begin
        word <= '0;
      end else if (issue) begin
        word <= word + 5'd1;
      end
    end
  end

  always_ff @(posedge stream_clock) begin
    in_flight_last <= last_word;
    in_flight_user <= issue && word == '0 && tile_frame_first;
  end

  // SKID BUFFER
  logic pop;
  logic advance;

  assign m_axis_tvalid = head_valid && reset_n;
  assign m_axis_tdata = head_data;
  assign m_axis_tlast = head_last;
  assign m_axis_tuser = head_user;
  assign pop = m_axis_tvalid && m_axis_tready;
  assign advance = !head_valid || pop;

  always_ff @(posedge stream_clock) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (advance) begin
      head_valid <= tail_valid || in_flight;
      tail_valid <= tail_valid && in_flight;
    end else begin
      tail_valid <= tail_valid || in_flight;
    end
  end

  // The flags are reset so that TLAST and TUSER are known while TVALID is low.
  always_ff @(posedge stream_clock) begin
    if (!reset_n) begin
      head_last <= 1'b0;
      head_user <= 1'b0;
    end else if (advance) begin
      head_last <= tail_valid ? tail_last : in_flight_last;
      head_user <= tail_valid ? tail_user : in_flight_user;
    end
  end

  always_ff @(posedge stream_clock) begin
    if (advance) begin
      head_data <= tail_valid ? tail_data : read_data;
    end
    if (in_flight) begin
      tail_data <= read_data;
      tail_last <= in_flight_last;
      tail_user <= in_flight_user;
    end
  end

endmodule
