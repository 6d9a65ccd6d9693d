`timescale 1ns/1ps

module exact_frames_tb;
  import scppm_pkg::*;

  // stimulus format
  localparam int CHANNEL_SYMBOLS = MARKER_SYMBOLS + CODEWORD_SYMBOLS;
  localparam int STREAM_CODEWORDS = 6;
  localparam int STREAM_LENGTH = STREAM_CODEWORDS * CHANNEL_SYMBOLS;
  localparam int CHECKED = 2;
  localparam int FIRST_CHECKED = 1;
  localparam real CYCLE_UNITS = 8192.0;
  localparam real FULL_RATE_SLOT = 60000.0 * CYCLE_UNITS / real'(CHANNEL_SYMBOLS * SLOTS_PER_SYMBOL);
  localparam logic [31:0] FULL_RATE_WIDTH = 32'd1653905;

  // the stream starts this many symbols before the first marker, so that the slot loop settles on the
  // lead-in, and every pulse reaches the port this many cycles after the cycle its tag names
  localparam int LEAD_SYMBOLS = 640;
  localparam int TAG_DELAY = 3;

  // codeword 1 decodes in the fourth period after its marker, and codeword 2 a period later
  localparam longint WATCHDOG_CYCLES = 400_000;
  localparam int SEARCH_FRAMES = 8;
  localparam int AXI_TIMEOUT = 4000;

  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_SLOT_WIDTH = 8'h08;
  localparam logic [7:0] REG_ITERATIONS = 8'h14;
  localparam logic [7:0] REG_DECODED = 8'h40;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h58;

  // clocks
  real    period_ns = 8.695;
  bit     clk_core = 1'b0;
  bit     clk_ctrl = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // ports, driven 1 ns after the rising edge of clk_core and sampled at its falling edge
  logic        rst_core_n = 1'b0;
  logic        rst_ctrl_n = 1'b0;
  logic [63:0] tag_time = '0;
  logic [1:0]  tag_valid = '0;
  logic [31:0] frm_tdata;
  logic [15:0] frm_tuser;
  logic        frm_tlast;
  logic        frm_tvalid;
  logic        frm_tready = 1'b1;
  logic [7:0]  axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [7:0]  axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [3:0]  scan_out;

  scppm_channel dut (
    .clk_core     (clk_core),
    .clk_ctrl     (clk_ctrl),
    .rst_core_n   (rst_core_n),
    .rst_ctrl_n   (rst_ctrl_n),
    .tag_time     (tag_time),
    .tag_valid    (tag_valid),
    .frm_tdata    (frm_tdata),
    .frm_tuser    (frm_tuser),
    .frm_tlast    (frm_tlast),
    .frm_tvalid   (frm_tvalid),
    .frm_tready   (frm_tready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out)
  );

  // verdict
  bit finished = 0;

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1;
      $display("ERROR at cycle %0d: %s", cycle, message);
      $display("BENCH FAIL: %s", message);
      $fatal(1);
    end
  endfunction

  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog: no verdict within %0d cycles", WATCHDOG_CYCLES));
  end

  // port samples
  logic        awready;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic        rvalid;
  logic [31:0] tdata;
  logic [15:0] tuser;
  logic        tlast;
  logic        tvalid;

  always @(negedge clk_core) begin : sample
    cycle <= cycle + 1;
    awready = axil_awready;
    bvalid = axil_bvalid;
    arready = axil_arready;
    rdata = axil_rdata;
    rvalid = axil_rvalid;
    tdata = frm_tdata;
    tuser = frm_tuser;
    tlast = frm_tlast;
    tvalid = frm_tvalid;
  end

  // case files: symbol value plus 16 where the pulse is erased, and per checked codeword its crc_error bit and
  // its beats
  logic [5:0]  stream [STREAM_LENGTH];
  logic [32:0] expected [CHECKED * (1 + FRAME_BEATS)];

  task automatic load_cases(string folder);
    foreach (stream[i]) stream[i] = 6'h20;
    foreach (expected[i]) expected[i] = 33'h1_0000_0000;
    $readmemh({folder, "/stream.hex"}, stream);
    $readmemh({folder, "/frames.hex"}, expected);
    foreach (stream[i]) begin
      if (stream[i] > 6'h1F)
        fail($sformatf("%s/stream.hex has no symbol %0d", folder, i));
    end
    foreach (expected[i]) begin
      if (expected[i][32] !== 1'b0)
        fail($sformatf("%s/frames.hex has no word %0d", folder, i));
    end
    for (int k = 0; k < STREAM_CODEWORDS; k++) begin
      for (int m = 0; m < MARKER_SYMBOLS; m++) begin
        logic [3:0] value = MARKER[m] + 4'(8 * (k % 2));
        if (stream[k * CHANNEL_SYMBOLS + m] != {2'b00, value})
          fail($sformatf("%s/stream.hex: codeword %0d does not start with its whole marker", folder, k));
      end
    end
  endtask

  // tags: one at the centre of the pulse slot of every symbol whose pulse is not erased, no background
  longint tag_queue [$];
  bit     stream_on = 0;
  int     symbol_next = 0;
  real    time_origin = 0.0;

  function automatic real symbol_time(int symbol);
    return time_origin + real'(symbol) * real'(SLOTS_PER_SYMBOL) * FULL_RATE_SLOT;
  endfunction

  always @(posedge clk_core) begin : tag_port
    longint stamp;
    while (stream_on && symbol_next < STREAM_LENGTH && symbol_time(symbol_next) < real'(cycle + 40) * CYCLE_UNITS) begin
      if (!stream[symbol_next][4]) begin
        stamp = longint'($floor(symbol_time(symbol_next) + (real'(stream[symbol_next][3:0]) + 0.5) * FULL_RATE_SLOT));
        tag_queue.push_back(stamp);
      end
      symbol_next++;
    end
    if (tag_queue.size() > 0 && (tag_queue[0] >>> 13) + TAG_DELAY <= cycle) begin
      stamp = tag_queue.pop_front();
      tag_time <= #1 {32'h0, stamp[31:0]};
      tag_valid <= #1 2'b01;
    end else begin
      tag_valid <= #1 2'b00;
    end
  end

  // AXI4-Lite writes, one at a time
  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    int waited = 0;
    @(posedge clk_ctrl);
    axil_awaddr <= #1 address;
    axil_wdata <= #1 data;
    axil_wstrb <= #1 4'hF;
    axil_awvalid <= #1 1'b1;
    axil_wvalid <= #1 1'b1;
    do begin
      @(posedge clk_ctrl);
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("a write to 0x%02h was not accepted", address));
    end while (awready !== 1'b1);
    axil_awvalid <= #1 1'b0;
    axil_wvalid <= #1 1'b0;
    axil_bready <= #1 1'b1;
    do begin
      @(posedge clk_ctrl);
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("a write to 0x%02h got no response", address));
    end while (bvalid !== 1'b1);
    axil_bready <= #1 1'b0;
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    @(posedge clk_ctrl);
    axil_araddr <= #1 address;
    axil_arvalid <= #1 1'b1;
    do begin
      @(posedge clk_ctrl);
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("a read of 0x%02h was not accepted", address));
    end while (arready !== 1'b1);
    axil_arvalid <= #1 1'b0;
    axil_rready <= #1 1'b1;
    do begin
      @(posedge clk_ctrl);
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("a read of 0x%02h got no data", address));
    end while (rvalid !== 1'b1);
    data = rdata;
    axil_rready <= #1 1'b0;
  endtask

  // frames: every frame in sequence; the decoded frames of the checked codewords bit for bit
  logic [31:0] frame_data [FRAME_BEATS];
  logic [15:0] frame_user;
  int          beat = 0;
  int          frames_seen = 0;
  int          matched = 0;

  function automatic int first_difference(int index);
    int base = index * (1 + FRAME_BEATS) + 1;
    for (int b = 0; b < FRAME_BEATS; b++) begin
      if (frame_data[b] !== expected[base + b][31:0])
        return b;
    end
    return -1;
  endfunction

  function automatic void check_frame();
    int number = int'(frame_user[11:0]);
    bit placeholder = frame_user[13];
    bit crc_error = frame_user[14];
    int codeword = FIRST_CHECKED + matched;
    int base = matched * (1 + FRAME_BEATS);
    int b;

    if (number != (frames_seen & 12'hFFF))
      fail($sformatf("frame sequence number %0d, expected %0d", number, frames_seen & 12'hFFF));
    if (frame_user[12] || frame_user[15] != (crc_error | placeholder) || (crc_error && placeholder))
      fail($sformatf("frame %0d: frm_tuser 0x%04h", number, frame_user));
    if (placeholder) begin
      foreach (frame_data[k]) begin
        if (frame_data[k] != 0)
          fail($sformatf("frame %0d: placeholder with data in beat %0d", number, k));
      end
    end

    // placeholders of the periods that were searched come first, then the checked codewords in order
    if (matched == 0 && placeholder) begin
      if (frames_seen >= SEARCH_FRAMES)
        fail($sformatf("%0d frames without the first checked codeword", frames_seen + 1));
    end else begin
      if (placeholder)
        fail($sformatf("frame %0d (codeword %0d) is a placeholder", number, codeword));
      b = first_difference(matched);
      if (b >= 0)
        fail($sformatf("frame %0d (codeword %0d), beat %0d: 0x%08h, the model decides 0x%08h", number, codeword, b,
                       frame_data[b], expected[base + 1 + b][31:0]));
      if (crc_error != expected[base][14])
        fail($sformatf("frame %0d (codeword %0d): crc_error %0d, the model's decisions give %0d", number, codeword,
                       crc_error, expected[base][14]));
      $display("frame %0d at cycle %0d: codeword %0d, decisions as the model's, crc_error %0d", number, cycle,
               codeword, crc_error);
      matched++;
    end
    frames_seen++;
  endfunction

  always @(posedge clk_core) begin : frame_sink
    if (rst_core_n && tvalid === 1'b1) begin
      if ($isunknown({tdata, tuser, tlast}))
        fail("frame beat with unknown bits");
      if (beat == 0)
        frame_user = tuser;
      else if (tuser !== frame_user)
        fail($sformatf("frm_tuser changed at beat %0d", beat));
      if (tlast !== (beat == FRAME_BEATS - 1))
        fail($sformatf("frm_tlast is %0d at beat %0d", tlast, beat));
      frame_data[beat] = tdata;
      beat++;
      if (beat == FRAME_BEATS) begin
        check_frame();
        beat = 0;
      end
    end
  end

  // one iteration, so that the frames carry the decisions of a single pass of each engine
  initial begin
    logic [31:0] data;
    load_cases("tests/cases/exact_frames");
    repeat (8) @(posedge clk_core);
    rst_core_n <= #1 1'b1;
    rst_ctrl_n <= #1 1'b1;
    repeat (16) @(posedge clk_core);
    axi_write(REG_ITERATIONS, 32'd1);
    axi_write(REG_SLOT_WIDTH, FULL_RATE_WIDTH);
    axi_write(REG_CONTROL, 32'h1);

    symbol_next = FIRST_CHECKED * CHANNEL_SYMBOLS - LEAD_SYMBOLS;
    time_origin = real'(cycle + 4) * CYCLE_UNITS + 1000.0 - real'(symbol_next) * real'(SLOTS_PER_SYMBOL) * FULL_RATE_SLOT;
    stream_on = 1;

    wait (matched == CHECKED);
    axi_read(REG_DECODED, data);
    if (data != CHECKED)
      fail($sformatf("DECODED reads %0d after %0d decoded frames", data, CHECKED));
    axi_read(REG_CRC_ERRORS, data);
    if (data != expected[0][14] + expected[1 + FRAME_BEATS][14])
      fail($sformatf("CRC_ERRORS reads %0d", data));
    $display("BENCH PASS");
    $finish;
  end

endmodule
