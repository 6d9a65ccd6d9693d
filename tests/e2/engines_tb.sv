`timescale 1ns/1ps

module engines_tb;
  import scppm_pkg::*;

  localparam int ROWS = CODED_BITS / ENGINES;
  localparam int CASES = 3;
  localparam int ITERATIONS = 3;
  localparam int PASSES = 2 * ITERATIONS;
  localparam int BLOCK_ROWS = 120;
  localparam int BLOCKS = ROWS / BLOCK_ROWS;
  localparam int ENGINE_WORDS = BLOCKS + 8;
  localparam int CASE_WORDS = 1 + PASSES * ENGINES * ENGINE_WORDS;

  // core reset of the minimum length, and the cycles after it in which every output must hold its reset value
  localparam int RESET_CYCLES = 4;
  localparam int QUIET_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = !clk;

  logic [3:0]            cfg_iterations;
  logic [7:0]            cfg_slot_weight;
  logic                  cw_done;
  logic                  cw_done_half;
  logic                  cw_done_placeholder;
  logic [12:0]           cw_symbols_due;
  logic                  cw_release;
  logic                  cw_release_half;
  logic                  cbr_valid;
  logic                  cbr_half;
  logic [11:0]           cbr_index;
  logic [ENGINES*16-1:0] cbr_flags;
  logic                  tok_valid;
  logic                  tok_placeholder;
  logic                  dec_rd_req;
  logic [7:0]            dec_rd_addr;
  logic                  dec_rd_gnt;
  logic                  dec_rd_data_valid;
  logic [31:0]           dec_rd_data;
  logic                  dec_release;
  logic                  busy;
  logic [31:0]           cnt_decoded;
  logic [31:0]           cnt_truncations;
  logic [31:0]           cnt_dropped;
  logic [31:0]           decode_cycles_last;
  logic [31:0]           decode_cycles_max;

  decoder dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_en             (1'b0),
    .cfg_iterations      (cfg_iterations),
    .cfg_slot_weight     (cfg_slot_weight),
    .cw_done             (cw_done),
    .cw_done_half        (cw_done_half),
    .cw_done_placeholder (cw_done_placeholder),
    .cw_symbols_due      (cw_symbols_due),
    .cw_release          (cw_release),
    .cw_release_half     (cw_release_half),
    .cbr_valid           (cbr_valid),
    .cbr_half            (cbr_half),
    .cbr_index           (cbr_index),
    .cbr_flags           (cbr_flags),
    .tok_valid           (tok_valid),
    .tok_placeholder     (tok_placeholder),
    .dec_rd_req          (dec_rd_req),
    .dec_rd_addr         (dec_rd_addr),
    .dec_rd_gnt          (dec_rd_gnt),
    .dec_rd_data_valid   (dec_rd_data_valid),
    .dec_rd_data         (dec_rd_data),
    .dec_release         (dec_release),
    .busy                (busy),
    .cnt_decoded         (cnt_decoded),
    .cnt_truncations     (cnt_truncations),
    .cnt_dropped         (cnt_dropped),
    .decode_cycles_last  (decode_cycles_last),
    .decode_cycles_max   (decode_cycles_max)
  );

  // cases: channel flags of the decoder cases, and the model's values after each pass
  logic [15:0] case_flags [CASES][CODEWORD_SYMBOLS];
  logic [31:0] case_expect [CASES][CASE_WORDS];

  initial begin
    for (int c = 0; c < CASES; c++) begin
      $readmemh($sformatf("tests/cases/decoder/flags_%0d.hex", c), case_flags[c]);
      $readmemh($sformatf("tests/cases/engines/passes_e%0d_%0d.hex", ENGINES, c), case_expect[c]);
    end
  end

  // codeword buffer: two halves, each engine's window three cycles after the request
  logic [15:0] buffer [2][CODEWORD_SYMBOLS];
  logic [2:0][ENGINES*16-1:0] read_pipe;

  always_ff @(posedge clk) begin
    logic [ENGINES*16-1:0] flags;
    for (int e = 0; e < ENGINES; e++)
      flags[16 * e +: 16] = cbr_valid ? buffer[cbr_half][e * (CODEWORD_SYMBOLS / ENGINES) + int'(cbr_index)] : 16'h0;
    read_pipe <= {read_pipe[1:0], flags};
  end

  assign cbr_flags = read_pipe[2];

  // shadow of the extrinsic banks, kept from their write ports
  logic [63:0] shadow [4][512];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (dut.u_ext_store.bank_enable[b] && dut.u_ext_store.bank_write[b]) begin
        shadow[b][dut.u_ext_store.bank_address[b]] <=
          (shadow[b][dut.u_ext_store.bank_address[b]] & ~dut.u_ext_store.bank_mask[b])
          | (dut.u_ext_store.bank_data[b] & dut.u_ext_store.bank_mask[b]);
      end
    end
  end

  // row r of engine w: coded bit r + w L, in bank r mod 4
  function automatic logic [7:0] stored(input int engine, input int row);
    int b = row % 4;
    int i = row / 4;
    if (ENGINES == 1)
      return shadow[b][i / 8][8 * (i % 8) +: 8];
    return shadow[b][i / 4][16 * (i % 4) + 8 * engine +: 8];
  endfunction

  function automatic logic [31:0] block_signature(input int engine, input int block);
    logic [31:0] total = '0;
    for (int r = block * BLOCK_ROWS; r < (block + 1) * BLOCK_ROWS; r++)
      total = total * 31 + 32'(stored(engine, r));
    return total;
  endfunction

  // metrics that each engine hands on, four states, the inner code using two
  function automatic logic [13:0] alpha_end(input int engine, input bit inner, input int state);
    if (inner)
      return state < 2 ? dut.inner_alpha_end[engine][state] : 14'd0;
    return dut.outer_alpha_end[engine][state];
  endfunction

  function automatic logic [13:0] beta_start(input int engine, input bit inner, input int state);
    if (inner)
      return state < 2 ? dut.inner_beta_start[engine][state] : 14'd0;
    return dut.outer_beta_start[engine][state];
  endfunction

  int errors = 0;
  int passes_checked = 0;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  task automatic check_pass(input int c, input int index);
    bit inner = (index % 2) == 0;
    string kind = inner ? "inner" : "outer";
    for (int e = 0; e < ENGINES; e++) begin
      int base = 1 + (index * ENGINES + e) * ENGINE_WORDS;
      int wrong = 0;
      for (int k = 0; k < BLOCKS; k++) begin
        logic [31:0] found = block_signature(e, k);
        if (found !== case_expect[c][base + k]) begin
          if (wrong == 0)
            fail($sformatf("case %0d pass %0d (%s) engine %0d: rows %0d to %0d (coded bits %0d to %0d) differ, signature %08x, model %08x",
                           c, index, kind, e, k * BLOCK_ROWS, (k + 1) * BLOCK_ROWS - 1, e * ROWS + k * BLOCK_ROWS,
                           e * ROWS + (k + 1) * BLOCK_ROWS - 1, found, case_expect[c][base + k]));
          wrong++;
        end
      end
      if (wrong > 1)
        $display("     engine %0d: %0d of %0d blocks differ in this pass", e, wrong, BLOCKS);
      for (int s = 0; s < 4; s++) begin
        if (14'(case_expect[c][base + BLOCKS + s]) !== alpha_end(e, inner, s))
          fail($sformatf("case %0d pass %0d (%s) engine %0d: last forward metric of state %0d is %0d, model %0d",
                         c, index, kind, e, s, alpha_end(e, inner, s), case_expect[c][base + BLOCKS + s]));
        if (14'(case_expect[c][base + BLOCKS + 4 + s]) !== beta_start(e, inner, s))
          fail($sformatf("case %0d pass %0d (%s) engine %0d: first backward metric of state %0d is %0d, model %0d",
                         c, index, kind, e, s, beta_start(e, inner, s), case_expect[c][base + BLOCKS + 4 + s]));
      end
    end
    passes_checked++;
  endtask

  // the case of the decode in progress; a reset abandons it
  int case_queue [$];
  int current_case = -1;
  int pass_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      current_case = -1;
    end else begin
      if (dut.pass_start && dut.pass_inner && dut.pass_first) begin
        current_case = case_queue.pop_front();
        pass_count = 0;
      end
      if (dut.pass_done && current_case >= 0) begin
        automatic int c = current_case;
        automatic int index = pass_count;
        pass_count++;
        // the last write of a pass lands at the end of its done cycle
        fork
          begin
            @(negedge clk);
            @(negedge clk);
            check_pass(c, index);
          end
        join_none
      end
    end
  end

  task automatic start_codeword(input int c, input int half);
    case_queue.push_back(c);
    for (int s = 0; s < CODEWORD_SYMBOLS; s++)
      buffer[half][s] = case_flags[c][s];
    cfg_iterations <= #1 4'(ITERATIONS);
    cfg_slot_weight <= #1 8'(case_expect[c][0]);
    @(posedge clk);
    cw_done <= #1 1'b1;
    cw_done_half <= #1 1'(half);
    cw_done_placeholder <= #1 1'b0;
    @(posedge clk);
    cw_done <= #1 1'b0;
  endtask

  // a decoded codeword's token, then its decisions are released at once
  task automatic finish_codeword();
    int waited = 0;
    while (!(tok_valid && !tok_placeholder)) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) begin
        fail("no token for a decoded codeword");
        return;
      end
    end
    @(posedge clk);
    dec_release <= #1 1'b1;
    @(posedge clk);
    dec_release <= #1 1'b0;
  endtask

  // every output at its reset value
  task automatic check_quiet(input int after);
    if ({cw_release, cw_release_half, cbr_valid, cbr_half, tok_valid, tok_placeholder, dec_rd_gnt,
         dec_rd_data_valid, busy} !== '0)
      fail($sformatf("cycle %0d after reset: a control output is not at its reset value", after));
    if (cbr_index !== '0)
      fail($sformatf("cycle %0d after reset: cbr_index is %0d, reset value 0", after, cbr_index));
    if ({dec_rd_data, cnt_decoded, cnt_truncations, cnt_dropped, decode_cycles_last, decode_cycles_max} !== '0)
      fail($sformatf("cycle %0d after reset: a data output or counter is not at its reset value", after));
  endtask

  string test;
  int    watchdog;

  initial begin
    cfg_iterations = 4'(ITERATIONS);
    cfg_slot_weight = 8'd24;
    cw_done = 1'b0;
    cw_done_half = 1'b0;
    cw_done_placeholder = 1'b0;
    cw_symbols_due = 13'd8191;
    dec_rd_req = 1'b0;
    dec_rd_addr = '0;
    dec_release = 1'b0;
    for (int b = 0; b < 4; b++)
      for (int a = 0; a < 512; a++)
        shadow[b][a] = '0;
    if (!$value$plusargs("test=%s", test))
      test = "passes";
    repeat (5) @(posedge clk);
    rst_n <= #1 1'b1;
    repeat (5) @(posedge clk);

    // three codewords back to back, each pass of each engine against the model
    if (test == "passes") begin
      for (int n = 0; n < CASES; n++) begin
        start_codeword(n, n % 2);
        finish_codeword();
      end
      if (passes_checked != CASES * PASSES)
        fail($sformatf("%0d passes checked, %0d expected", passes_checked, CASES * PASSES));
    end

    // a reset of the minimum length while both engines read their windows, every output at its reset value
    // for the first cycles after it, then a decode that must match the model from its first pass
    if (test == "reset") begin
      start_codeword(1, 0);
      finish_codeword();
      start_codeword(2, 1);
      while (!(dut.read_active && dut.pass_cycle > 14'd1000))
        @(posedge clk);
      rst_n <= #1 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      rst_n <= #1 1'b1;
      case_queue.delete();
      for (int after = 0; after < QUIET_CYCLES; after++) begin
        @(negedge clk);
        check_quiet(after);
      end
      passes_checked = 0;
      start_codeword(0, 0);
      finish_codeword();
      if (passes_checked != PASSES)
        fail($sformatf("%0d passes checked after the reset, %0d expected", passes_checked, PASSES));
    end

    repeat (4) @(posedge clk);
    $display("%0d passes checked, %0d errors", passes_checked, errors);
    if (errors == 0 && passes_checked > 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL (%0d errors, %0d passes checked)", errors, passes_checked);
    $finish;
  end

  initial begin
    watchdog = 0;
    forever begin
      @(posedge clk);
      watchdog++;
      if (watchdog > 1000000) begin
        $error("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

endmodule
