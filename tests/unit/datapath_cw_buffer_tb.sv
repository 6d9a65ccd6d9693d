module datapath_cw_buffer_tb;
  import scppm_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WINDOW = CODEWORD_SYMBOLS / 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic        cbw_valid = 1'b0;
  logic        cbw_half = 1'b0;
  logic [11:0] cbw_index = '0;
  logic [15:0] cbw_flags = '0;
  logic        read_two = 1'b0;
  logic        read_one = 1'b0;
  logic        cbr_half = 1'b0;
  logic [11:0] index_two = '0;
  logic [11:0] index_one = '0;
  logic [31:0] flags_two;
  logic [15:0] flags_one;

  cw_buffer #(.ENGINE_COUNT(2)) dut_two (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .cbw_valid (cbw_valid),
    .cbw_half  (cbw_half),
    .cbw_index (cbw_index),
    .cbw_flags (cbw_flags),
    .cbr_valid (read_two),
    .cbr_half  (cbr_half),
    .cbr_index (index_two),
    .cbr_flags (flags_two)
  );

  cw_buffer #(.ENGINE_COUNT(1)) dut_one (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .cbw_valid (cbw_valid),
    .cbw_half  (cbw_half),
    .cbw_index (cbw_index),
    .cbw_flags (cbw_flags),
    .cbr_valid (read_one),
    .cbr_half  (cbr_half),
    .cbr_index (index_one),
    .cbr_flags (flags_one)
  );

  int errors = 0;
  int checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  logic [15:0] memory [2][CODEWORD_SYMBOLS];

  // expected read data, checked in the third cycle after the request
  bit          expect_two [CB_READ_LATENCY];
  bit          expect_one [CB_READ_LATENCY];
  logic [31:0] value_two [CB_READ_LATENCY];
  logic [15:0] value_one [CB_READ_LATENCY];

  task automatic step();
    @(negedge clk);
    if (expect_two[CB_READ_LATENCY-1] && flags_two !== value_two[CB_READ_LATENCY-1]) begin
      fail($sformatf("two engines: %h, expected %h", flags_two, value_two[CB_READ_LATENCY-1]));
    end
    if (expect_one[CB_READ_LATENCY-1] && flags_one !== value_one[CB_READ_LATENCY-1]) begin
      fail($sformatf("one engine: %h, expected %h", flags_one, value_one[CB_READ_LATENCY-1]));
    end
    checked += int'(expect_two[CB_READ_LATENCY-1]) + int'(expect_one[CB_READ_LATENCY-1]);
    for (int k = CB_READ_LATENCY - 1; k > 0; k--) begin
      expect_two[k] = expect_two[k-1];
      expect_one[k] = expect_one[k-1];
      value_two[k] = value_two[k-1];
      value_one[k] = value_one[k-1];
    end
    expect_two[0] = 1'b0;
    expect_one[0] = 1'b0;
    cbw_valid = 1'b0;
    read_two = 1'b0;
    read_one = 1'b0;
  endtask

  // a write request for this cycle
  task automatic write(input bit half, input int symbol, input logic [15:0] flags);
    cbw_valid = 1'b1;
    cbw_half = half;
    cbw_index = 12'(symbol);
    cbw_flags = flags;
    memory[half][symbol] = flags;
  endtask

  // a read request for this cycle on both instances; a read that meets a write in its half returns nothing
  task automatic read(input bit half, input int symbol);
    bit blocked;
    blocked = cbw_valid && cbw_half == half;
    cbr_half = half;
    read_two = 1'b1;
    index_two = 12'(symbol % WINDOW);
    read_one = 1'b1;
    index_one = 12'(symbol);
    expect_two[0] = !blocked;
    value_two[0] = {memory[half][WINDOW + symbol % WINDOW], memory[half][symbol % WINDOW]};
    expect_one[0] = !blocked;
    value_one[0] = memory[half][symbol];
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // fill both halves
    for (int h = 0; h < 2; h++) begin
      for (int s = 0; s < CODEWORD_SYMBOLS; s++) begin
        step();
        write(1'(h), s, 16'($urandom));
      end
    end

    // read every symbol of half A in order, back to back
    for (int s = 0; s < CODEWORD_SYMBOLS; s++) begin
      step();
      read(1'b0, s);
    end

    // rewrite half B every fourth cycle while half A is read at random
    for (int s = 0; s < CODEWORD_SYMBOLS; s++) begin
      for (int k = 0; k < 4; k++) begin
        step();
        if (k == 0) begin
          write(1'b1, s, 16'($urandom));
        end
        if ($urandom % 2) begin
          read(1'b0, int'($urandom % CODEWORD_SYMBOLS));
        end
      end
    end

    // half B at random, with gaps
    for (int n = 0; n < 4000; n++) begin
      step();
      if ($urandom % 3) begin
        read(1'b1, int'($urandom % CODEWORD_SYMBOLS));
      end
    end

    // a write and a read that meet in one half: the write lands
    for (int n = 0; n < 200; n++) begin
      step();
      write(1'b0, n, 16'($urandom));
      read(1'b0, n + 1);
    end
    for (int n = 0; n < 200; n++) begin
      step();
      read(1'b0, n);
    end

    repeat (4) step();
    finish_run();
  end

  task automatic finish_run();
    $display("%0d reads checked", checked);
    if (checked < 20000) begin
      fail("too few reads checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("codeword buffer bench failed");
    end
    $finish;
  endtask

  initial begin
    #2ms;
    fail("watchdog");
    finish_run();
  end

endmodule
