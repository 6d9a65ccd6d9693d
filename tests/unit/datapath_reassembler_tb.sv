module datapath_reassembler_tb;
  import scppm_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = INFO_BITS / 32 + 1;
  localparam int TOKENS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic        tok_valid = 1'b0;
  logic        tok_placeholder = 1'b0;
  logic        dec_rd_req;
  logic [7:0]  dec_rd_addr;
  logic        dec_rd_gnt = 1'b0;
  logic        dec_rd_data_valid = 1'b0;
  logic [31:0] dec_rd_data = '0;
  logic        dec_release;
  logic [31:0] frm_tdata;
  logic [15:0] frm_tuser;
  logic        frm_tlast;
  logic        frm_tvalid;
  logic        frm_tready = 1'b0;
  logic        stalled;
  logic [31:0] cnt_frames;
  logic [31:0] cnt_crc_errors;
  logic [31:0] cnt_placeholders;

  frame_reassembler dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (1'b0),
    .tok_valid         (tok_valid),
    .tok_placeholder   (tok_placeholder),
    .dec_rd_req        (dec_rd_req),
    .dec_rd_addr       (dec_rd_addr),
    .dec_rd_gnt        (dec_rd_gnt),
    .dec_rd_data_valid (dec_rd_data_valid),
    .dec_rd_data       (dec_rd_data),
    .dec_release       (dec_release),
    .frm_tdata         (frm_tdata),
    .frm_tuser         (frm_tuser),
    .frm_tlast         (frm_tlast),
    .frm_tvalid        (frm_tvalid),
    .frm_tready        (frm_tready),
    .stalled           (stalled),
    .cnt_frames        (cnt_frames),
    .cnt_crc_errors    (cnt_crc_errors),
    .cnt_placeholders  (cnt_placeholders)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // tokens: 0 decoded, 1 placeholder, 2 decoded with a CRC error, 3 the generated frame
  int kind [TOKENS] = '{0, 1, 2, 0, 1, 1, 3, 0, 1, 0, 0, 1, 0, 1, 2, 1};
  logic [31:0] frame [TOKENS][WORDS];
  logic [31:0] generated [WORDS];

  function automatic logic [31:0] crc_of(input logic [31:0] words [WORDS]);
    logic [31:0] crc;
    logic        bit_value;
    crc = '1;
    for (int u = 0; u < USER_BITS; u++) begin
      bit_value = words[u / 32][31 - u % 32];
      crc = {crc[30:0], 1'b0} ^ ({32{crc[31] ^ bit_value}} & 32'h2004_4009);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_sent(input logic [31:0] words [WORDS]);
    return {words[235][25:0], words[236][31:26]};
  endfunction

  task automatic build(input int token);
    logic [31:0] words [WORDS];
    logic [31:0] crc;
    for (int w = 0; w < WORDS; w++) begin
      words[w] = $urandom;
    end
    if (kind[token] == 3) begin
      words = generated;
    end else begin
      crc = crc_of(words);
      words[235][25:0] = crc[31:6];
      words[236] = {crc[5:0], 26'd0};
      if (kind[token] == 2) begin
        words[token % 235][token % 32] ^= 1'b1;
      end
    end
    frame[token] = words;
  endtask

  // decoder model: grants after 0 to 3 cycles, data 1 to 4 cycles later, in order
  int stored_token = -1;
  int launched = 0;
  int sent = 0;

  initial begin
    forever begin
      @(negedge clk);
      dec_rd_gnt = 1'b0;
      if (dec_rd_req) begin
        automatic logic [7:0] address = dec_rd_addr;
        repeat ($urandom % 4) @(negedge clk);
        dec_rd_gnt = 1'b1;
        @(negedge clk);
        dec_rd_gnt = 1'b0;
        if (dec_rd_req) begin
          fail("read request held after its grant");
        end
        repeat ($urandom % 4) @(negedge clk);
        if (stored_token < 0) begin
          fail("read with no stored frame");
        end else begin
          dec_rd_data = frame[stored_token][address];
        end
        dec_rd_data_valid = 1'b1;
        @(negedge clk);
        dec_rd_data_valid = 1'b0;
        dec_rd_data = $urandom;
      end
    end
  end

  task automatic token(input int number);
    @(negedge clk);
    tok_valid = 1'b1;
    tok_placeholder = kind[number] == 1;
    if (kind[number] != 1) begin
      if (stored_token >= 0) begin
        fail("decoded token while a frame is stored");
      end
      stored_token = number;
    end
    launched++;
    @(negedge clk);
    tok_valid = 1'b0;
  endtask

  task automatic wait_release();
    while (stored_token >= 0) begin
      @(negedge clk);
    end
  endtask

  // sink: random back-pressure, stopped for the order case
  bit hold_sink = 1'b0;

  always @(negedge clk) begin
    frm_tready = !hold_sink && ($urandom % 4 != 0);
  end

  initial begin
    $readmemh("tests/cases/datapath/crc_frame.hex", generated);
    if (crc_of(generated) !== crc_sent(generated)) begin
      fail("bench CRC disagrees with the generated frame");
    end
    for (int t = 0; t < TOKENS; t++) begin
      build(t);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // tokens 0 to 9, each decoded one only once the previous frame is released
    for (int t = 0; t < 10; t++) begin
      if (kind[t] != 1) begin
        wait_release();
      end
      repeat ($urandom % 300) @(negedge clk);
      token(t);
    end

    // frame 10 stalls while 11 is a placeholder; 12 is stored after 10 is released and 13 is a placeholder
    wait_release();
    hold_sink = 1'b1;
    token(10);
    wait (frm_tvalid && frm_tuser[11:0] == 12'd10);
    repeat (50) @(negedge clk);
    token(11);
    repeat (50) @(negedge clk);
    hold_sink = 1'b0;
    wait_release();
    token(12);
    repeat (20) @(negedge clk);
    token(13);

    for (int t = 14; t < TOKENS; t++) begin
      if (kind[t] != 1) begin
        wait_release();
      end
      token(t);
    end
    wait (sent == TOKENS);
    repeat (20) @(negedge clk);
    finish_run();
  end

  // stream checks
  int          beat = 0;
  bit          last_stalled = 1'b0;
  logic [31:0] last_data;
  logic [15:0] last_user;
  logic        last_last;
  logic [31:0] expect_data;
  logic [15:0] expect_user;
  int          release_due = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (stalled !== (frm_tvalid && !frm_tready)) begin
        fail("stalled flag");
      end
      if (last_stalled && (!frm_tvalid || frm_tdata !== last_data || frm_tuser !== last_user ||
                           frm_tlast !== last_last)) begin
        fail("beat changed before it was transferred");
      end
      last_stalled = frm_tvalid && !frm_tready;
      last_data = frm_tdata;
      last_user = frm_tuser;
      last_last = frm_tlast;
      if (dec_release !== (release_due == 1)) begin
        fail("release not exactly in the cycle after the last beat of a decoded frame");
      end
      if (dec_release) begin
        stored_token = -1;
      end
      release_due = 0;
      if (frm_tvalid && frm_tready) begin
        if (sent >= launched) begin
          fail("frame with no token");
        end
        expect_user = {kind[sent] != 0 && kind[sent] != 3, kind[sent] == 2, kind[sent] == 1, 1'b0, 12'(sent)};
        expect_data = kind[sent] == 1 ? 32'd0 : frame[sent][beat];
        if (beat == 235) begin
          expect_data[25:0] = '0;
        end
        if (frm_tuser !== expect_user) begin
          fail($sformatf("frame %0d beat %0d: tuser %h, expected %h", sent, beat, frm_tuser, expect_user));
        end
        if (frm_tdata !== expect_data) begin
          fail($sformatf("frame %0d beat %0d: data %h, expected %h", sent, beat, frm_tdata, expect_data));
        end
        if (frm_tlast !== (beat == FRAME_BEATS - 1)) begin
          fail($sformatf("frame %0d beat %0d: tlast %b", sent, beat, frm_tlast));
        end
        beat++;
        if (beat == FRAME_BEATS) begin
          $display("frame %0d sent, tuser %h", sent, frm_tuser);
          if (kind[sent] != 1) begin
            release_due = 1;
          end
          beat = 0;
          sent++;
        end
      end
    end
  end

  task automatic finish_run();
    int crc_errors;
    int placeholders;
    crc_errors = 0;
    placeholders = 0;
    for (int t = 0; t < TOKENS; t++) begin
      crc_errors += int'(kind[t] == 2);
      placeholders += int'(kind[t] == 1);
    end
    if (sent != TOKENS || cnt_frames != TOKENS || cnt_crc_errors != crc_errors ||
        cnt_placeholders != placeholders) begin
      fail($sformatf("sent %0d, counters %0d %0d %0d", sent, cnt_frames, cnt_crc_errors, cnt_placeholders));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("reassembler bench failed");
    end
    $finish;
  endtask

  initial begin
    #3ms;
    fail("watchdog");
    finish_run();
  end

endmodule
