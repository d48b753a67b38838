`timescale 1ns/1ps

module gated_bank_order_tb;

  real period_ns = 1.0;
  logic clock = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clock = ~clock;
  end

  logic        enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  logic        bank_clock;

  // CLOCK GATE AND BANK
  ICGx2_ASAP7_75t_L gate (
    .CLK (clock),
    .ENA (enable),
    .SE  (1'b0),
    .GCLK(bank_clock)
  );

  fakeram_256x64 bank (
    .clk    (bank_clock),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

  int cycles = 0;
  int bank_edges = 0;

  always @(posedge clock) cycles <= cycles + 1;
  always @(posedge bank_clock) bank_edges <= bank_edges + 1;

  // ACCESSES
  task automatic idle(input int count);
    repeat (count) begin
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

  // A load with each pair of addresses swapped, as a permuted address bit 0 gives
  task automatic write_words_swapped(input int count);
    for (int word = 0; word < count; word++) begin
      @(negedge clock);
      enable = 1'b1;
      write_enable = 1'b1;
      address = 8'(word ^ 1);
      write_data = {32'(word ^ 1), 32'hC0575EED};
    end
  endtask

  // Garbage as before the first reset, in 200 core cycles with about 100 accesses, ending in a read
  // as a relaxation cut by the reset would. The first load then falls within the bank's first 256
  // clock edges, which an edge count would leave unjudged.
  task automatic garbage(input int count);
    @(negedge clock);
    enable = 1'bx;
    write_enable = 1'bx;
    address = 8'bx;
    repeat (3) @(negedge clock);
    for (int cycle = 0; cycle < count - 5; cycle++) begin
      @(negedge clock);
      enable = 1'($urandom);
      write_enable = 1'($urandom);
      address = 8'($urandom_range(1, 255));
    end
    read_words(200, 1);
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

  // Holds the bank idle until the order check is armed, at the 256th core clock edge
  task automatic wait_armed();
    while (cycles < 260) idle(1);
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  // SEQUENCES
  string sequence_name;

  initial begin
    if (!$value$plusargs("sequence=%s", sequence_name))
      fail("+sequence is required");

    case (sequence_name)
      // Loads, relaxations, a load cut by a reset and a reset between reads
      "legal": begin
        garbage(200);
        wait_armed();
        write_words(0, 64);
        idle(7);
        if (bank_edges >= 256)
          fail($sformatf("first load ends at bank clock edge %0d, not within the first 256", bank_edges));
        write_words(64, 192);
        idle(2);
        repeat (2) read_words(0, 256);
        idle(1);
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
      // The first load with each pair of words swapped
      "first_load_swapped": begin
        garbage(200);
        wait_armed();
        write_words_swapped(64);
      end
      // A write of the first load lost to the other channel
      "first_load_gap": begin
        garbage(200);
        wait_armed();
        write_words(0, 10);
        write_words(11, 53);
      end
      // A read between two rows of a later load
      "read_in_load": begin
        garbage(200);
        wait_armed();
        tile(4);
        write_words(0, 64);
        read_words(200, 1);
        write_words(64, 64);
      end
      // Out-of-order writes at the 256th and 257th core clock edges, of which only the second is judged
      "arming_edge": begin
        garbage(200);
        idle(254 - cycles);
        write_words(5, 1);
        write_words(7, 1);
        if (cycles != 256)
          fail($sformatf("second write at clock edge %0d, not 257", cycles + 1));
      end
      default:
        fail($sformatf("unknown sequence %s", sequence_name));
    endcase

    idle(2);
    $display("BENCH PASS");
    $finish;
  end

endmodule
