// Eight single-port cost banks, four per tile buffer, written by the ingest and read by the lanes.
module occ_cost_banks
  import occ_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                clock,
  input  logic                                reset_n,      // checks only

  // Ingest write channels, never on one bank in one cycle
  input  logic                                write_a_valid,
  input  logic                                write_a_buffer,
  input  logic [ROW_BITS-1:0]                 write_a_row,
  input  logic [COLUMN_BITS-1:0]              write_a_column,
  input  logic [WORD_BITS-1:0]                write_a_data,
  input  logic                                write_b_valid,
  input  logic                                write_b_buffer,
  input  logic [ROW_BITS-1:0]                 write_b_row,
  input  logic [COLUMN_BITS-1:0]              write_b_column,
  input  logic [WORD_BITS-1:0]                write_b_data,

  // Lane reads from the relaxing buffer, data two cycles after the request
  input  logic                                read_buffer,
  input  logic [LANES-1:0]                    read_valid,
  // The low row bits repeat the lane number, which already picks the bank.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES-1:0][ROW_BITS-1:0]      read_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0][COLUMN_BITS-1:0]   read_column,
  output logic [LANES-1:0][WORD_BITS-1:0]     read_data
);

  // BANKS
  // Bank 4 * buffer + row mod 4 holds the rows of one residue, at address (row div 4) * 64 + column.
  // With four lanes, lane k always reads bank k of the buffer. With two it alternates between
  // banks k and k + 2.
  logic [7:0][WORD_BITS-1:0] bank_data;

  for (genvar bank = 0; bank < 8; bank++) begin : banks
    localparam logic BUFFER = 1'(bank / 4);
    localparam logic [1:0] RESIDUE = 2'(bank % 4);
    localparam int READER = bank % 4 % LANES;

    logic       write_a_hit;
    logic       write_b_hit;
    logic       read_hit;
    logic [7:0] address;

    assign write_a_hit = write_a_valid && write_a_buffer == BUFFER && write_a_row[1:0] == RESIDUE;
    assign write_b_hit = write_b_valid && write_b_buffer == BUFFER && write_b_row[1:0] == RESIDUE;
    assign read_hit = read_valid[READER] && read_buffer == BUFFER
                   && (LANES == 4 || read_row[READER][1] == RESIDUE[1]);

    always_comb begin
      if (write_a_hit) begin
        address = {write_a_row[3:2], write_a_column};
      end else if (write_b_hit) begin
        address = {write_b_row[3:2], write_b_column};
      end else begin
        address = {read_row[READER][3:2], read_column[READER]};
      end
    end

    occ_sram_256x64 memory (
      .clock       (clock),
      .enable      (write_a_hit || write_b_hit || read_hit),
      .write_enable(write_a_hit || write_b_hit),
      .address     (address),
      .write_data  (write_a_hit ? write_a_data : write_b_data),
      .read_data   (bank_data[bank])
    );

    // The ingest loads only a buffer that the lanes are not reading. The checks wait for the
    // reset and pass unknown values, because the state before the first reset is garbage.
    always_ff @(posedge clock) begin
      if (reset_n) begin
        assert ((read_hit && (write_a_hit || write_b_hit)) !== 1'b1)
          else $error("cost bank %0d read and written in one cycle", bank);
        assert ((write_a_hit && write_b_hit) !== 1'b1)
          else $error("cost bank %0d written by both channels", bank);
      end
    end
  end

  // BANK SELECTION
  logic buffer_delayed;

  always_ff @(posedge clock) begin
    buffer_delayed <= read_buffer;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [1:0] residue;

    if (LANES == 4) begin : fixed_bank
      assign residue = 2'(lane);
    end else begin : alternating_bank
      logic upper_delayed;

      always_ff @(posedge clock) begin
        upper_delayed <= read_row[lane][1];
      end

      assign residue = {upper_delayed, 1'(lane)};
    end

    // Only the last lane reads w_down. The others take the down weight from the lane below.
    if (lane == LANES - 1) begin : with_down_weight
      always_ff @(posedge clock) begin
        read_data[lane] <= bank_data[{buffer_delayed, residue}];
      end
    end else begin : without_down_weight
      always_ff @(posedge clock) begin
        read_data[lane][W_DOWN_LSB-1:0] <= bank_data[{buffer_delayed, residue}][W_DOWN_LSB-1:0];
      end

      assign read_data[lane][WORD_BITS-1:W_DOWN_LSB] = '0;
    end
  end

endmodule
