`timescale 1ns/1ps

module bank_order_tb;

  logic clock = 1'b0;
  always #0.5 clock = ~clock;

  logic        enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;

  fakeram_256x64 bank (
    .clk    (clock),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

  // ACCESSES
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clock);
      enable = 1'b0;
      write_enable = 1'b0;
    end
  endtask

  task automatic write_words(input int first, input int count);
    for (int word = first; word < first + count; word++) begin
      @(negedge clock);
      enable = 1'b1;
      write_enable = 1'b1;
      address = 8'(word);
      write_data = {32'(word), 32'hC0575EED};
    end
  endtask

  task automatic read_words(input int first, input int count);
    for (int word = first; word < first + count; word++) begin
      @(negedge clock);
      enable = 1'b1;
      write_enable = 1'b0;
      address = 8'(word);
    end
  endtask

  // Garbage as before the first reset, for 250 of the 256 cycles that the model does not judge
  task automatic garbage();
    @(negedge clock);
    enable = 1'bx;
    write_enable = 1'bx;
    address = 8'bx;
    repeat (3) @(negedge clock);
    for (int cycle = 0; cycle < 246; cycle++) begin
      @(negedge clock);
      enable = cycle % 5 != 4;
      write_enable = 1'($urandom);
      address = 8'($urandom_range(1, 255));
    end
  endtask

  // A tile loaded with a pause after its first row, then relaxed twice
  task automatic tile(input int rows);
    write_words(0, 64);
    idle(7);
    write_words(64, (rows - 1) * 64);
    idle(2);
    repeat (2) read_words(0, rows * 64);
    idle(1);
  endtask

  // SEQUENCES
  string sequence_name;

  initial begin
    if (!$value$plusargs("sequence=%s", sequence_name)) begin
      $display("BENCH FAIL: +sequence is required");
      $finish;
    end
    garbage();

    case (sequence_name)
      // Loads, relaxations, a load cut by a reset and a reset between reads
      "legal": begin
        idle(8);
        tile(4);
        tile(3);
        write_words(0, 70);
        idle(3);
        tile(4);
        read_words(0, 10);
        idle(3);
        tile(1);
        write_words(0, 64);
        write_words(0, 64);
        read_words(0, 64);
      end
      // A read between two rows of a load
      "read_in_load": begin
        idle(8);
        tile(4);
        write_words(0, 64);
        read_words(200, 1);
        write_words(64, 64);
      end
      // A write lost to the other channel leaves a gap
      "lost_write": begin
        idle(8);
        tile(2);
        write_words(0, 10);
        write_words(11, 53);
      end
      // A load that starts where a relaxation left off
      "load_after_read": begin
        idle(8);
        write_words(0, 64);
        read_words(0, 64);
        write_words(64, 64);
      end
      // Enabled in every cycle, so reads fill the gaps of the load
      "always_enabled": begin
        read_words(0, 8);
        for (int row = 0; row < 4; row++) begin
          write_words(64 * row, 64);
          read_words(0, 2);
        end
      end
      default: begin
        $display("BENCH FAIL: unknown sequence %s", sequence_name);
        $finish;
      end
    endcase

    idle(2);
    $display("BENCH PASS");
    $finish;
  end

endmodule
