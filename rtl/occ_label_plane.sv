// Label plane holding both tile buffers' labels in one 1R1W register file.
module occ_label_plane
  import occ_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                            clock,
  input  logic                            reset_n,   // checks only

  // Lanes, whose fixed schedule never puts two of them on one port
  input  logic [LANES-1:0]                lane_read_valid,
  input  logic [LANES-1:0][5:0]           lane_read_address,
  input  logic [LANES-1:0]                lane_write_valid,
  input  logic [LANES-1:0][5:0]           lane_write_address,
  input  logic [LANES-1:0][WORD_BITS-1:0] lane_write_data,
  output logic [WORD_BITS-1:0]            read_data,

  // Output
  input  logic                            output_read_valid,
  input  logic [5:0]                      output_read_address,
  output logic                            output_read_ready,
  input  logic [1:0]                      output_pending,

  // Ingest initial labels
  input  logic                            init_write_valid,
  input  logic [5:0]                      init_write_address,
  input  logic [WORD_BITS-1:0]            init_write_data,
  output logic                            init_write_ready
);

  // LANE REQUESTS
  logic                 lane_reading;
  logic [5:0]           lane_read_word;
  logic                 lane_writing;
  logic [5:0]           lane_write_word;
  logic [WORD_BITS-1:0] lane_write_labels;

  always_comb begin
    lane_reading = 1'b0;
    lane_read_word = '0;
    lane_writing = 1'b0;
    lane_write_word = '0;
    lane_write_labels = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_reading = lane_reading || lane_read_valid[lane];
      lane_read_word = lane_read_word | ({6{lane_read_valid[lane]}} & lane_read_address[lane]);
      lane_writing = lane_writing || lane_write_valid[lane];
      lane_write_word = lane_write_word | ({6{lane_write_valid[lane]}} & lane_write_address[lane]);
      lane_write_labels = lane_write_labels | ({WORD_BITS{lane_write_valid[lane]}} & lane_write_data[lane]);
    end
  end

  // INITIAL LABELS
  // The output reads a tile's words in address order, so a word below its read address has been
  // read. The ingest may overwrite a word of a tile waiting for output only after that.
  logic init_buffer;
  logic already_read;
  logic init_write;

  assign init_buffer = init_write_address[5];
  assign already_read = output_read_address[5] == init_buffer
                     && init_write_address[4:0] < output_read_address[4:0];
  assign init_write_ready = !lane_writing && !(output_pending[init_buffer] && !already_read);
  assign init_write = init_write_valid && init_write_ready;

  // PORTS
  assign output_read_ready = !lane_reading;

  occ_regfile_64x64 memory (
    .clock        (clock),
    .read_enable  (lane_reading || output_read_valid),
    .read_address (lane_reading ? lane_read_word : output_read_address),
    .read_data    (read_data),
    .write_enable (lane_writing || init_write),
    .write_address(lane_writing ? lane_write_word : init_write_address),
    .write_data   (lane_writing ? lane_write_labels : init_write_data)
  );

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert ($onehot0(lane_read_valid) !== 1'b0)
        else $error("two lanes read the label plane in one cycle");
      assert ($onehot0(lane_write_valid) !== 1'b0)
        else $error("two lanes write the label plane in one cycle");
    end
  end

endmodule
