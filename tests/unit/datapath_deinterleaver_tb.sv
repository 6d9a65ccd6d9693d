module datapath_deinterleaver_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import scppm_pkg::*;

  // the stream starts at an odd codeword, so the first period has branch phase 4
  localparam int FIRST_CODEWORD = 1;
  localparam int PERIODS = 20;
  localparam int DELAY_STEP = BRANCHES * BRANCH_STEP;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic        per_start = 1'b0;
  logic        per_odd = 1'b0;
  logic        per_search = 1'b0;
  logic        sym_valid = 1'b0;
  logic [15:0] sym_flags = '0;
  logic        cbw_valid;
  logic        cbw_half;
  logic [11:0] cbw_index;
  logic [15:0] cbw_flags;
  logic        cw_done;
  logic        cw_done_half;
  logic        cw_done_placeholder;
  logic        cw_release = 1'b0;
  logic        cw_release_half = 1'b0;
  logic [12:0] cw_symbols_due;
  logic [31:0] cnt_overruns;

  chan_deinterleaver dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_en             (1'b0),
    .per_start           (per_start),
    .per_odd             (per_odd),
    .per_search          (per_search),
    .sym_valid           (sym_valid),
    .sym_flags           (sym_flags),
    .cbw_valid           (cbw_valid),
    .cbw_half            (cbw_half),
    .cbw_index           (cbw_index),
    .cbw_flags           (cbw_flags),
    .cw_done             (cw_done),
    .cw_done_half        (cw_done_half),
    .cw_done_placeholder (cw_done_placeholder),
    .cw_release          (cw_release),
    .cw_release_half     (cw_release_half),
    .cw_symbols_due      (cw_symbols_due),
    .cnt_overruns        (cnt_overruns)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // period schedule: symbols sent in each period, 0 for a searching one
  int  length [PERIODS];
  bit  search [PERIODS];
  bit  bad [PERIODS];

  initial begin
    for (int p = 0; p < PERIODS; p++) begin
      search[p] = 1'b0;
      length[p] = CODEWORD_SYMBOLS;
    end
    search[0] = 1'b1;
    search[1] = 1'b1;
    length[7] = 300;
    search[12] = 1'b1;
    length[13] = 2000;
    for (int p = 0; p < PERIODS; p++) begin
      if (search[p]) begin
        length[p] = 0;
      end
      bad[p] = search[p] || length[p] < CODEWORD_SYMBOLS;
    end
  end

  // codeword symbol values and the interleaved channel
  function automatic logic [15:0] value(input int codeword, input int symbol);
    int unsigned x;
    x = codeword * 32'd40503 + symbol * 32'd2654435 + 32'd977;
    x = x ^ (x >> 13);
    x = x * 32'd1103515245;
    return x[31:16] ^ x[15:0];
  endfunction

  function automatic logic [15:0] channel(input longint position);
    longint stream;
    stream = position - DELAY_STEP * (position % BRANCHES);
    if (stream < 0) begin
      return '0;
    end
    return value(int'(stream / CODEWORD_SYMBOLS), int'(stream % CODEWORD_SYMBOLS));
  endfunction

  function automatic bit expect_placeholder(input int codeword);
    return bad[codeword] || bad[codeword+1] || bad[codeword+2] || bad[codeword+3];
  endfunction

  // tracker model, driving on the falling edge
  int period = -1;
  int received = 0;

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    for (int p = 0; p < PERIODS; p++) begin
      repeat (40) @(negedge clk);
      per_start = 1'b1;
      per_odd = 1'((p + FIRST_CODEWORD) % 2);
      per_search = search[p];
      period = p;
      received = 0;
      @(negedge clk);
      per_start = 1'b0;
      if (search[p]) begin
        repeat (2000) @(negedge clk);
      end
      for (int i = 0; i < length[p]; i++) begin
        repeat (3 + (($urandom % 8) == 0)) @(negedge clk);
        if (cw_symbols_due != ((i < 504) ? 13'(504 - i) : 13'(4308 - i))) begin
          fail($sformatf("period %0d symbol %0d: symbols due %0d", p, i, cw_symbols_due));
        end
        sym_valid = 1'b1;
        sym_flags = channel(longint'(CODEWORD_SYMBOLS) * (p + FIRST_CODEWORD) + i);
        received = i + 1;
        @(negedge clk);
        sym_valid = 1'b0;
      end
    end
    repeat (100) @(negedge clk);
    finish_run();
  end

  // decoder model: release each half 120 cycles after its codeword is done, except codeword 2, which is
  // held until codeword 4 has started to overwrite it
  int  done_count = 0;
  int  writes [PERIODS];
  bit  seen [CODEWORD_SYMBOLS];
  int  release_at [2] = '{-1, -1};
  bit  hold_late = 1'b0;
  int  cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    cw_release <= 1'b0;
    for (int h = 0; h < 2; h++) begin
      if (release_at[h] == cycle) begin
        cw_release <= 1'b1;
        cw_release_half <= 1'(h);
        release_at[h] = -1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (search[period < 0 ? 0 : period] && dut.port_enable != '0) begin
        fail("memory access in a searching period");
      end
      if (cbw_valid) begin
        if (cbw_half != 1'(done_count % 2)) begin
          fail($sformatf("codeword %0d written to half %0d", done_count, cbw_half));
        end
        if (!expect_placeholder(done_count)) begin
          if (cbw_flags != value(done_count + FIRST_CODEWORD, int'(cbw_index))) begin
            fail($sformatf("codeword %0d symbol %0d: %h, expected %h", done_count, cbw_index, cbw_flags,
                           value(done_count + FIRST_CODEWORD, int'(cbw_index))));
          end
          if (seen[cbw_index]) begin
            fail($sformatf("codeword %0d symbol %0d written twice", done_count, cbw_index));
          end
          seen[cbw_index] = 1'b1;
        end
        writes[done_count]++;
        if (done_count == 4 && writes[4] == 1) begin
          if (cnt_overruns != 0) begin
            fail("overrun counted early");
          end
          release_at[0] = cycle + 50;
        end
      end
      if (cw_done) begin
        if (cw_done_half != 1'(done_count % 2)) begin
          fail($sformatf("codeword %0d done in half %0d", done_count, cw_done_half));
        end
        if (cw_done_placeholder != expect_placeholder(done_count)) begin
          fail($sformatf("codeword %0d placeholder flag %0d", done_count, cw_done_placeholder));
        end
        if (!cw_done_placeholder) begin
          if (writes[done_count] != CODEWORD_SYMBOLS) begin
            fail($sformatf("codeword %0d done after %0d writes", done_count, writes[done_count]));
          end
          if (done_count != 2) begin
            release_at[done_count % 2] = cycle + 120;
          end
        end
        // a period that ended before symbol 504 closes its codeword at the next per_start
        if (done_count + 3 != period && !(done_count + 4 == period && length[done_count+3] < 504 &&
                                          !search[done_count+3])) begin
          fail($sformatf("codeword %0d done in period %0d", done_count, period));
        end
        $display("codeword %0d done, half %0d, placeholder %0d", done_count, cw_done_half, cw_done_placeholder);
        seen = '{default: 1'b0};
        done_count++;
      end
    end
  end

  task automatic finish_run();
    if (done_count != PERIODS - 3) begin
      fail($sformatf("%0d codewords done, expected %0d", done_count, PERIODS - 3));
    end
    if (cnt_overruns != 1) begin
      fail($sformatf("%0d overruns counted, expected 1", cnt_overruns));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("deinterleaver bench failed");
    end
    $finish;
  endtask

  initial begin
    #5ms;
    fail("watchdog");
    finish_run();
  end

endmodule
