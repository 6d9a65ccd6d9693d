`timescale 1ns/1ps

module decoder_tb;
  import scppm_pkg::*;

  localparam int ROWS = CODED_BITS / ENGINES;
  localparam int CASES = 3;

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

  // cases from the reference model
  logic [15:0] case_flags [CASES][CODEWORD_SYMBOLS];
  logic [31:0] case_expect [CASES][46];

  initial begin
    for (int c = 0; c < CASES; c++) begin
      $readmemh($sformatf("tests/cases/decoder/flags_%0d.hex", c), case_flags[c]);
      $readmemh($sformatf("tests/cases/decoder/expect_e%0d_%0d.hex", ENGINES, c), case_expect[c]);
    end
  end

  // codeword buffer: two halves, flags three cycles after the request
  logic [15:0] buffer [2][CODEWORD_SYMBOLS];
  logic [2:0]  read_valid_pipe;
  logic [2:0][ENGINES*16-1:0] read_pipe;

  always_ff @(posedge clk) begin
    logic [ENGINES*16-1:0] flags;
    for (int e = 0; e < ENGINES; e++)
      flags[16 * e +: 16] = cbr_valid ? buffer[cbr_half][e * (CODEWORD_SYMBOLS / ENGINES) + int'(cbr_index)] : 16'hxxxx;
    read_pipe <= {read_pipe[1:0], flags};
    read_valid_pipe <= {read_valid_pipe[1:0], cbr_valid};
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

  function automatic logic [7:0] stored(input int c);
    int r, w, b, i;
    r = c % ROWS;
    w = c / ROWS;
    b = r % 4;
    i = r / 4;
    if (ENGINES == 1)
      return shadow[b][i / 8][8 * (i % 8) +: 8];
    return shadow[b][i / 4][16 * (i % 4) + 8 * w +: 8];
  endfunction

  function automatic logic [31:0] store_signature();
    logic [31:0] total;
    total = '0;
    for (int c = 0; c < CODED_BITS; c++)
      total = total * 31 + 32'(stored(c));
    return total;
  endfunction

  // pass checks against the model
  int case_queue [$];
  int finished_case [$];
  int finished_iterations [$];
  int current_case = 0;
  int pass_count = 0;
  int outer_count = 0;
  int errors = 0;
  int passes_checked = 0;

  always @(posedge clk) begin
    if (rst_n && dut.pass_start && dut.pass_inner && dut.pass_first) begin
      current_case = case_queue.pop_front();
      pass_count = 0;
      outer_count = 0;
    end
    if (rst_n && tok_valid && !tok_placeholder) begin
      finished_case.push_back(current_case);
      finished_iterations.push_back(outer_count);
    end
    if (rst_n && dut.pass_done) begin
      check_pass(current_case, pass_count);
      if (pass_count % 2)
        outer_count++;
      pass_count++;
    end
  end

  // the last write of a pass lands at the end of its done cycle
  task automatic check_pass(input int c, input int index);
    fork
      begin
        @(negedge clk);
        @(negedge clk);
        if (store_signature() !== case_expect[c][1 + index]) begin
          $display("FAIL case %0d pass %0d (%s): signature %08x, model %08x", c, index,
                   (index % 2) ? "outer" : "inner", store_signature(), case_expect[c][1 + index]);
          errors++;
        end
        passes_checked++;
      end
    join_none
  endtask

  // decision reader
  int tokens = 0;
  int placeholders = 0;
  int release_hold = 0;
  logic        token_queue [$];

  always @(posedge clk) begin
    if (tok_valid)
      token_queue.push_back(tok_placeholder);
  end

  task automatic read_decisions(output logic [31:0] sig);
    int received;
    sig = '0;
    received = 0;
    fork
      begin
        for (int k = 0; k < 237; k++) begin
          dec_rd_req <= 1'b1;
          dec_rd_addr <= 8'(k);
          @(posedge clk);
          while (!dec_rd_gnt)
            @(posedge clk);
        end
        dec_rd_req <= 1'b0;
      end
      begin
        while (received < 237) begin
          @(posedge clk);
          if (dec_rd_data_valid) begin
            sig = sig * 31 + (received == 236 ? {dec_rd_data[31:24], 24'd0} : dec_rd_data);
            received++;
          end
        end
      end
    join
  endtask

  task automatic start_codeword(input int c, input int half, input int iterations, input logic placeholder);
    if (!placeholder)
      case_queue.push_back(c);
    for (int s = 0; s < CODEWORD_SYMBOLS; s++)
      buffer[half][s] = case_flags[c][s];
    cfg_iterations <= 4'(iterations);
    cfg_slot_weight <= 8'(case_expect[c][0]);
    @(posedge clk);
    cw_done <= 1'b1;
    cw_done_half <= 1'(half);
    cw_done_placeholder <= placeholder;
    @(posedge clk);
    cw_done <= 1'b0;
  endtask

  // a completion event for which the buffer holds nothing; the decoder must not read it
  task automatic extra_done();
    @(posedge clk);
    cw_done <= 1'b1;
    cw_done_half <= 1'b0;
    cw_done_placeholder <= 1'b0;
    @(posedge clk);
    cw_done <= 1'b0;
  endtask

  task automatic wait_token(output logic placeholder);
    while (token_queue.size() == 0)
      @(posedge clk);
    placeholder = token_queue.pop_front();
  endtask

  task automatic check_decoded(input int iterations, input logic release_after);
    logic placeholder;
    logic [31:0] sig;
    int c;
    int run;
    wait_token(placeholder);
    if (placeholder) begin
      $display("FAIL placeholder token for a decoded codeword");
      errors++;
      return;
    end
    c = finished_case.pop_front();
    run = finished_iterations.pop_front();
    read_decisions(sig);
    if (sig !== case_expect[c][31 + run - 1]) begin
      $display("FAIL case %0d: decisions after %0d iterations, signature %08x, model %08x", c, run, sig,
               case_expect[c][31 + run - 1]);
      errors++;
    end
    if (iterations != 0 && run != iterations) begin
      $display("FAIL case %0d: %0d iterations run, %0d asked", c, run, iterations);
      errors++;
    end
    $display("case %0d: %0d iterations, decode cycles %0d", c, run, decode_cycles_last);
    if (release_after) begin
      dec_release <= 1'b1;
      @(posedge clk);
      dec_release <= 1'b0;
    end
  endtask

  string test;
  int    watchdog;
  logic [1:0] in_use = '0;

  always @(posedge clk) begin
    if (cw_release)
      in_use[cw_release_half] = 1'b0;
  end

  initial begin
    cfg_iterations = 4'd6;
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
      test = "decode";
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    if (test == "decode") begin
      logic placeholder;
      start_codeword(0, 0, 6, 1'b0);
      check_decoded(6, 1'b1);
      if (decode_cycles_last >= 32'd50000 && ENGINES == 2) begin
        $display("FAIL decode cycles %0d at six iterations", decode_cycles_last);
        errors++;
      end
      $display("FIGURE decode_cycles %0d", decode_cycles_last);
      start_codeword(1, 1, 6, 1'b0);
      check_decoded(6, 1'b1);
      start_codeword(0, 0, 6, 1'b1);
      wait_token(placeholder);
      if (!placeholder) begin
        $display("FAIL placeholder codeword was decoded");
        errors++;
      end
      start_codeword(2, 1, 2, 1'b0);
      check_decoded(2, 1'b0);
      // decisions of case 2 still held: the next codeword is dropped
      start_codeword(0, 0, 1, 1'b0);
      wait_token(placeholder);
      if (!placeholder || cnt_dropped != 32'd1) begin
        $display("FAIL held decisions: placeholder %0d, dropped %0d", placeholder, cnt_dropped);
        errors++;
      end
      dec_release <= 1'b1;
      @(posedge clk);
      dec_release <= 1'b0;
      start_codeword(1, 1, 1, 1'b0);
      check_decoded(1, 1'b1);
      if (cnt_decoded != 32'd5 || cnt_truncations != 32'd0) begin
        $display("FAIL counters: decoded %0d, truncations %0d", cnt_decoded, cnt_truncations);
        errors++;
      end
      // three completions at once: the third finds the queue full and goes out as a placeholder after the
      // other two, counted in DROPPED and DECODED
      start_codeword(0, 0, 1, 1'b0);
      start_codeword(1, 1, 1, 1'b0);
      extra_done();
      check_decoded(1, 1'b1);
      check_decoded(1, 1'b1);
      wait_token(placeholder);
      if (!placeholder || cnt_dropped != 32'd2 || cnt_decoded != 32'd8) begin
        $display("FAIL lost codeword: placeholder %0d, dropped %0d, decoded %0d", placeholder, cnt_dropped,
                 cnt_decoded);
        errors++;
      end
    end

    // full rate: a codeword every 3,804 symbols of 16 cycles, fifteen iterations asked
    if (test == "deadline") begin
      fork
        begin
          for (int n = 0; n < 4; n++) begin
            if (in_use[n % 2]) begin
              $display("FAIL codeword %0d overwrites a half still in use", n);
              errors++;
            end
            start_codeword(n % CASES, n % 2, 15, 1'b0);
            in_use[n % 2] = 1'b1;
            // the deinterleaver now refills the other half
            for (int s = 0; s < CODEWORD_SYMBOLS; s++)
              buffer[1 - n % 2][s] = 16'hFFFF;
            for (int due = 3804; due > 0; due--) begin
              cw_symbols_due <= 13'(due);
              repeat (16) @(posedge clk);
            end
          end
        end
        begin
          for (int n = 0; n < 4; n++)
            check_decoded(0, 1'b1);
        end
      join
      if (cnt_truncations != 32'd4 || cnt_decoded != 32'd4) begin
        $display("FAIL deadline: decoded %0d, truncations %0d", cnt_decoded, cnt_truncations);
        errors++;
      end
    end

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
      if (watchdog > 2000000) begin
        $error("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

endmodule
