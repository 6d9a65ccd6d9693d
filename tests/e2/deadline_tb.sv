`timescale 1ns/1ps

module deadline_tb;
  import scppm_pkg::*;

  // stimulus format
  localparam int CHANNEL_SYMBOLS = MARKER_SYMBOLS + CODEWORD_SYMBOLS;
  localparam int STREAM_CODEWORDS = 28;
  localparam int STREAM_LENGTH = STREAM_CODEWORDS * CHANNEL_SYMBOLS;
  localparam int EXPECTED_WORDS = STREAM_CODEWORDS * FRAME_BEATS;
  localparam real CYCLE_UNITS = 8192.0;
  localparam real FULL_RATE_SLOT = 60000.0 * CYCLE_UNITS / real'(CHANNEL_SYMBOLS * SLOTS_PER_SYMBOL);
  localparam logic [31:0] FULL_RATE_WIDTH = 32'd1653905;
  localparam real PULSE_JITTER = 0.05;

  // codeword 0 of the stream only leads in, and its last three codewords are incomplete
  localparam int FIRST_CODEWORD = 1;
  localparam int LAST_CODEWORD = STREAM_CODEWORDS - 4;
  localparam int CHECKED = LAST_CODEWORD - FIRST_CODEWORD + 1;
  localparam int LEAD_SYMBOLS = 640;
  localparam int STARTUP_FRAMES = 8;

  // decoder with two engines
  localparam int ITERATIONS = 15;
  localparam int INNER_PASS = 3834;
  localparam int OUTER_PASS = 3853;
  localparam int ITERATION_CYCLES = INNER_PASS + OUTER_PASS;

  // At the last decision to go on, 15 x cw_symbols_due is at least 7,691, so at least 513 - 24 = 489 codeword
  // symbols (7,713 cycles) are still due, more than the next outer and inner pass take. The final outer pass
  // therefore starts before the next codeword is complete, and no decode starts more than one outer pass late.
  // The 64 cycles cover the STATUS polling and the cycles between passes.
  localparam longint START_DELAY_LIMIT = OUTER_PASS + 64;

  // first beat after the last decision write, about 2,500 cycles at most
  localparam longint FRAME_DELAY_LIMIT = 2600;

  // tag latency, symbol assembly and deinterleaver, from the completing symbol to the start of an idle decoder
  localparam longint PIPELINE_LIMIT = 100;

  // completion follows the last symbol sent by up to 4 symbols of 15.77 cycles
  localparam longint COMPLETION_LAG = 64;

  localparam longint BUSY_TOLERANCE = 64;
  localparam longint GROWTH_TOLERANCE = 64;
  localparam longint IDLE_GAP = 16;
  localparam longint BACK_TO_BACK_GAP = 2;
  localparam int AXI_TIMEOUT = 4000;

  // register map
  localparam logic [7:0] REG_CONFIG = 8'h00;
  localparam logic [7:0] REG_SLOT_WIDTH = 8'h08;
  localparam logic [7:0] REG_ITERATIONS = 8'h14;
  localparam logic [7:0] REG_STATUS = 8'h20;
  localparam logic [7:0] REG_OVERRUNS = 8'h3C;
  localparam logic [7:0] REG_DECODED = 8'h40;
  localparam logic [7:0] REG_TRUNCATED = 8'h44;
  localparam logic [7:0] REG_DROPPED = 8'h48;
  localparam logic [7:0] REG_DECODE_LAST = 8'h4C;
  localparam logic [7:0] REG_DECODE_MAX = 8'h50;
  localparam logic [7:0] REG_FRAMES = 8'h54;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h58;
  localparam logic [7:0] REG_PLACEHOLDERS = 8'h5C;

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
  logic        rst_core_n = 1'b1;
  logic        rst_ctrl_n = 1'b1;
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
  bit     finished = 0;
  bit     powered = 0;
  longint watchdog_cycles = 3_000_000;

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1;
      $display("ERROR at cycle %0d: %s", cycle, message);
      $display("BENCH FAIL: %s", message);
      $fatal(1);
    end
  endfunction

  initial begin
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: no verdict within %0d cycles", watchdog_cycles));
  end

  // port samples
  logic        awready;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic [31:0] tdata;
  logic [15:0] tuser;
  logic        tlast;
  logic        tvalid;

  always @(negedge clk_core) begin : sample
    cycle <= cycle + 1;
    awready = axil_awready;
    wready = axil_wready;
    bresp = axil_bresp;
    bvalid = axil_bvalid;
    arready = axil_arready;
    rdata = axil_rdata;
    rresp = axil_rresp;
    rvalid = axil_rvalid;
    tdata = frm_tdata;
    tuser = frm_tuser;
    tlast = frm_tlast;
    tvalid = frm_tvalid;
  end

  // case files
  logic [4:0]  stream [STREAM_LENGTH];
  logic [32:0] expected [EXPECTED_WORDS];

  task automatic load_cases(string folder);
    foreach (stream[i]) stream[i] = 5'h10;
    foreach (expected[i]) expected[i] = 33'h1_0000_0000;
    $readmemh({folder, "/good_stream.hex"}, stream);
    $readmemh({folder, "/good_frames.hex"}, expected);
    foreach (stream[i]) begin
      if (stream[i] > 5'd15)
        fail($sformatf("%s/good_stream.hex has no symbol %0d", folder, i));
    end
    foreach (expected[i]) begin
      if (expected[i][32] !== 1'b0)
        fail($sformatf("%s/good_frames.hex has no word %0d", folder, i));
    end
    for (int k = 0; k < STREAM_CODEWORDS; k++) begin
      for (int m = 0; m < MARKER_SYMBOLS; m++) begin
        if (stream[k * CHANNEL_SYMBOLS + m][3:0] != MARKER[m] + 4'(8 * (k % 2)))
          fail($sformatf("%s/good_stream.hex: codeword %0d does not start with its marker", folder, k));
      end
    end
  endtask

  // tag stimulus
  typedef struct {
    longint stamp;
    longint due;
  } tag_t;

  tag_t   tag_queue [$];
  bit     stream_on = 0;
  longint symbol_next = 0;
  real    time_origin = 0.0;
  real    slot_width = FULL_RATE_SLOT;
  longint signal_threshold = 0;
  longint background_threshold = 0;
  longint last_due = 0;
  int     last_due_count = 0;
  logic [1:0] valids_driven = 2'b00;

  function automatic real uniform();
    return real'($urandom) / 4294967296.0;
  endfunction

  function automatic real symbol_time(longint symbol);
    return time_origin + real'(symbol) * real'(SLOTS_PER_SYMBOL) * slot_width;
  endfunction

  // signal detections gather round the slot centre, since the slot loop measures them against it
  function automatic real pulse_fraction();
    real sum = 0.0;
    real fraction;
    for (int n = 0; n < 12; n++)
      sum += uniform();
    fraction = 0.5 + PULSE_JITTER * (sum - 6.0);
    return fraction < 0.0 ? 0.0 : fraction > 0.999999 ? 0.999999 : fraction;
  endfunction

  function automatic void push_tag(real slot_start, real fraction);
    tag_t   entry;
    longint named;
    entry.stamp = longint'($floor(slot_start + fraction * slot_width));
    if (real'(entry.stamp) < slot_start)
      entry.stamp = longint'($ceil(slot_start));
    named = entry.stamp >>> 13;

    // time order, at most two tags a cycle
    entry.due = named + longint'($urandom_range(TAG_LATENCY_MAX, 0));
    if (entry.due < last_due)
      entry.due = last_due;
    if (entry.due == last_due && last_due_count == 2)
      entry.due = last_due + 1;
    if (entry.due == last_due) begin
      last_due_count++;
    end else begin
      last_due = entry.due;
      last_due_count = 1;
    end
    tag_queue.push_back(entry);
  endfunction

  function automatic void make_symbol(longint symbol);
    int  position = int'(symbol % STREAM_LENGTH);
    int  value = int'(stream[position][3:0]);
    real start = symbol_time(symbol);
    bit  pulse;
    for (int slot = 0; slot < SLOTS_PER_SYMBOL; slot++) begin
      pulse = slot == value;
      if (longint'($urandom) < (pulse ? signal_threshold : background_threshold))
        push_tag(start + real'(slot) * slot_width, pulse ? pulse_fraction() : uniform());
    end
  endfunction

  task automatic start_stream(longint first_codeword, int lead);
    symbol_next = first_codeword * CHANNEL_SYMBOLS - lead;
    time_origin = real'(cycle + 4) * CYCLE_UNITS + real'($urandom_range(8191, 0))
                  - real'(symbol_next) * real'(SLOTS_PER_SYMBOL) * slot_width;
    stream_on = 1;
  endtask

  always @(posedge clk_core) begin : tag_port
    logic [63:0] times;
    logic [1:0]  valids;
    tag_t        entry;

    while (stream_on && symbol_time(symbol_next) < real'(cycle + 40) * CYCLE_UNITS) begin
      make_symbol(symbol_next);
      symbol_next++;
    end

    times = '0;
    valids = '0;
    for (int n = 0; n < 2; n++) begin
      if (tag_queue.size() > 0 && tag_queue[0].due <= cycle) begin
        entry = tag_queue.pop_front();
        if (cycle - (entry.stamp >>> 13) > TAG_LATENCY_MAX)
          fail("stimulus: a tag would be later than TAG_LATENCY_MAX");
        times[32 * n +: 32] = entry.stamp[31:0];
        valids[n] = 1'b1;
      end
    end
    if (valids != valids_driven) begin
      tag_valid <= #1 valids;
      valids_driven = valids;
    end
    if (valids != 2'b00)
      tag_time <= #1 times;
  end

  // end of data slot 15 of the channel symbol at this stream position, in cycles
  function automatic longint slot_end_cycle(longint position);
    longint symbol = (position / CODEWORD_SYMBOLS) * CHANNEL_SYMBOLS + MARKER_SYMBOLS + position % CODEWORD_SYMBOLS;
    return longint'($floor((symbol_time(symbol) + real'(DATA_SLOTS) * slot_width) / CYCLE_UNITS));
  endfunction

  // the last channel symbol that carries a symbol of this codeword
  function automatic longint sent_cycle(int codeword);
    longint last = 0;
    longint sent;
    for (longint p = longint'(codeword + 1) * CODEWORD_SYMBOLS - BRANCHES; p < longint'(codeword + 1) * CODEWORD_SYMBOLS; p++) begin
      sent = p + BRANCHES * BRANCH_STEP * (p % BRANCHES);
      if (sent > last)
        last = sent;
    end
    return slot_end_cycle(last);
  endfunction

  // The codeword is complete when its last symbol leaves the deinterleaver, 8,064 positions after it entered.
  // For even codewords that symbol is not the last one sent, so completion follows it by 4 symbols.
  function automatic longint complete_cycle(int codeword);
    return slot_end_cycle(longint'(codeword + 1) * CODEWORD_SYMBOLS - 1 + BRANCHES * (BRANCHES - 1) * BRANCH_STEP);
  endfunction

  // frames, by decoded ordinal (codeword FIRST_CODEWORD + ordinal)
  typedef struct {
    int  frame;
    bit  placeholder;
    int  decoded_through;
    int  placeholders_before;
  } frame_start_t;

  frame_start_t frame_starts [$];
  int           beat = 0;
  bit           frame_open = 0;
  logic [31:0]  frame_data [FRAME_BEATS];
  logic [15:0]  frame_user;
  longint       frame_first = 0;
  int           frames_seen = 0;
  int           placeholders_seen = 0;
  int           decoded_seen = 0;
  bit           run_done = 0;

  longint first_beat [CHECKED];
  int     frame_number [CHECKED];
  longint decode_last [CHECKED];
  longint truncated [CHECKED];

  function automatic int first_difference(int codeword);
    for (int b = 0; b < FRAME_BEATS; b++) begin
      if (frame_data[b] !== expected[codeword * FRAME_BEATS + b][31:0])
        return b;
    end
    return -1;
  endfunction

  function automatic void check_frame();
    int    number = int'(frame_user[11:0]);
    int    codeword = FIRST_CODEWORD + decoded_seen;
    int    b;
    string other = "";

    if (number != (frames_seen & 12'hFFF))
      fail($sformatf("frame sequence number %0d, expected %0d", number, frames_seen & 12'hFFF));
    if (frame_user[12])
      fail($sformatf("frame %0d: frm_tuser bit 12 is set", number));
    if (frame_user[15] != (frame_user[14] | frame_user[13]))
      fail($sformatf("frame %0d: erasure bit does not match crc_error and placeholder", number));
    if (frame_data[FRAME_BEATS - 1][25:0] != 0)
      fail($sformatf("frame %0d: padding bits of the last beat are not zero", number));

    // before the first decoded frame only placeholders of the search periods may come
    if (frame_user[13]) begin
      if (decoded_seen > 0)
        fail($sformatf("frame %0d (codeword %0d) is a placeholder", number, codeword));
      if (frames_seen >= STARTUP_FRAMES)
        fail($sformatf("%0d placeholder frames before the first decoded one", frames_seen + 1));
      foreach (frame_data[n]) begin
        if (frame_data[n] != 0)
          fail($sformatf("frame %0d: placeholder with data in beat %0d", number, n));
      end
      $display("frame %0d at cycle %0d: placeholder", number, frame_first);
      placeholders_seen++;
    end else begin
      if (frame_user[14])
        fail($sformatf("frame %0d (codeword %0d) failed its CRC", number, codeword));
      b = first_difference(codeword);
      if (b >= 0) begin
        for (int k = 0; k < STREAM_CODEWORDS; k++) begin
          if (first_difference(k) < 0)
            other = $sformatf(", it carries codeword %0d", k);
        end
        fail($sformatf("frame %0d (codeword %0d), beat %0d: 0x%08h, expected 0x%08h%s", number, codeword, b,
                       frame_data[b], expected[codeword * FRAME_BEATS + b][31:0], other));
      end
      $display("frame %0d at cycle %0d: codeword %0d", number, frame_first, codeword);
      first_beat[decoded_seen] = frame_first;
      frame_number[decoded_seen] = number;
      decoded_seen++;
      if (decoded_seen == CHECKED)
        run_done = 1;
    end
    frames_seen++;
  endfunction

  always @(posedge clk_core) begin : frame_sink
    frame_start_t start;
    if (powered) begin
      if ($isunknown(tvalid))
        fail("frm_tvalid is unknown");
      if (tvalid === 1'b1) begin
        if ($isunknown({tdata, tuser, tlast}))
          fail("frame beat with unknown bits");
        if (beat == 0) begin
          frame_user = tuser;
          frame_first = cycle;
          start.frame = frames_seen;
          start.placeholder = tuser[13];
          start.decoded_through = decoded_seen + (tuser[13] ? 0 : 1);
          start.placeholders_before = placeholders_seen;
          frame_starts.push_back(start);
        end else if (tuser !== frame_user) begin
          fail($sformatf("frm_tuser changed at beat %0d", beat));
        end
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
  end

  // AXI4-Lite master, one transfer at a time, called right after a clk_ctrl edge
  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    int waited = 0;
    axil_awaddr <= #1 address;
    axil_wdata <= #1 data;
    axil_wstrb <= #1 4'hF;
    axil_awvalid <= #1 1'b1;
    axil_wvalid <= #1 1'b1;
    do begin
      @(posedge clk_ctrl);
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("a write to 0x%02h was not accepted", address));
    end while (awready !== 1'b1 || wready !== 1'b1);
    axil_awvalid <= #1 1'b0;
    axil_wvalid <= #1 1'b0;
    axil_bready <= #1 1'b1;
    do begin
      @(posedge clk_ctrl);
      if (++waited > AXI_TIMEOUT)
        fail($sformatf("a write to 0x%02h got no response", address));
    end while (bvalid !== 1'b1);
    if (bresp !== 2'b00)
      fail("write response is not OKAY");
    axil_bready <= #1 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output longint at);
    int waited = 0;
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
    if (rresp !== 2'b00 || $isunknown(rdata))
      fail($sformatf("read of 0x%02h: response %0d, data 0x%08h", address, rresp, rdata));
    data = rdata;
    at = cycle;
    axil_rready <= #1 1'b0;
  endtask

  task automatic expect_register(logic [7:0] address, string name, longint value, string what);
    logic [31:0] data;
    longint      at;
    axi_read(address, data, at);
    if (longint'(data) != value)
      fail($sformatf("%s at the %s: register 0x%02h reads %0d, expected %0d", name, what, address, data, value));
  endtask

  // decoder busy intervals seen in STATUS bit 4, with fall -1 while still busy
  typedef struct {
    longint rise;
    longint fall;
  } interval_t;

  interval_t busy_intervals [$];
  bit        busy_seen = 0;
  longint    busy_rise = 0;

  task automatic poll_status();
    logic [31:0] data;
    longint      at;
    axi_read(REG_STATUS, data, at);
    if (data[4] && !busy_seen)
      busy_rise = at;
    if (!data[4] && busy_seen)
      busy_intervals.push_back('{busy_rise, at});
    busy_seen = data[4];
  endtask

  // counters at the first beat of each frame, where FRAMES and PLACEHOLDERS count only the frames before it
  task automatic frame_counters(frame_start_t start);
    logic [31:0] data;
    longint      at;
    string       what = $sformatf("first beat of frame %0d", start.frame);
    expect_register(REG_FRAMES, "FRAMES", start.frame, what);
    expect_register(REG_PLACEHOLDERS, "PLACEHOLDERS", start.placeholders_before, what);
    expect_register(REG_DECODED, "DECODED", start.decoded_through, what);
    expect_register(REG_OVERRUNS, "OVERRUNS", 0, what);
    expect_register(REG_DROPPED, "DROPPED", 0, what);
    expect_register(REG_CRC_ERRORS, "CRC_ERRORS", 0, what);
    axi_read(REG_TRUNCATED, data, at);
    if (data != start.decoded_through)
      fail($sformatf("TRUNCATED at the %s: %0d, expected %0d, since every decode at %0d iterations is cut short", what,
                     data, start.decoded_through, ITERATIONS));
    if (!start.placeholder) begin
      truncated[start.decoded_through - 1] = data;
      axi_read(REG_DECODE_LAST, data, at);
      decode_last[start.decoded_through - 1] = data;
    end
  endtask

  // the decodes of each busy interval, in order, are taken to follow each other BACK_TO_BACK_GAP cycles apart
  longint decode_start [CHECKED];
  bit     idle_start [CHECKED];

  task automatic place_decodes();
    int     ordinal = 0;
    int     placed;
    longint at;
    longint decode_end;
    bit     closes;
    foreach (busy_intervals[i]) begin
      if (ordinal >= CHECKED)
        break;
      at = busy_intervals[i].rise;
      placed = 0;
      forever begin
        decode_start[ordinal] = at;
        idle_start[ordinal] = placed == 0 && (i == 0 || at - busy_intervals[i - 1].fall > IDLE_GAP);
        decode_end = at + decode_last[ordinal];
        ordinal++;
        placed++;
        closes = busy_intervals[i].fall >= 0 && decode_end >= busy_intervals[i].fall - BUSY_TOLERANCE;
        if (closes && decode_end > busy_intervals[i].fall + BUSY_TOLERANCE + 8 * placed)
          fail($sformatf("busy from cycle %0d to %0d in STATUS, but its decodes add up to cycle %0d",
                         busy_intervals[i].rise, busy_intervals[i].fall, decode_end));
        if (closes || ordinal >= CHECKED)
          break;
        at = decode_end + BACK_TO_BACK_GAP;
      end
    end
    if (ordinal < CHECKED)
      fail($sformatf("STATUS showed %0d decodes for %0d decoded frames", ordinal, CHECKED));
  endtask

  // latency table and bounds
  task automatic judge_latency(longint wait_limit);
    longint last_sent;
    longint latency;
    longint waited [CHECKED];
    longint delay [CHECKED];
    longint frame_delay;
    longint pipeline = -1;
    longint early_wait = 0;
    longint early_delay = 0;
    int     idle_count = 0;

    foreach (idle_start[n]) begin
      if (idle_start[n] && (pipeline < 0 || decode_start[n] - complete_cycle(FIRST_CODEWORD + n) < pipeline))
        pipeline = decode_start[n] - complete_cycle(FIRST_CODEWORD + n);
    end
    $display("a decode that finds the decoder idle starts %0d cycles after its codeword is complete", pipeline);
    if (pipeline < 0 || pipeline > PIPELINE_LIMIT)
      fail($sformatf("an idle decoder starts %0d cycles after its codeword is complete, not within %0d", pipeline,
                     PIPELINE_LIMIT));

    $display("codeword  frame  last sent  first beat  latency  DECODE_LAST  iterations  wait  start delay  frame delay  idle  TRUNCATED");
    for (int n = 0; n < CHECKED; n++) begin
      last_sent = sent_cycle(FIRST_CODEWORD + n);
      latency = first_beat[n] - last_sent;
      waited[n] = latency - decode_last[n];
      delay[n] = decode_start[n] - complete_cycle(FIRST_CODEWORD + n) - pipeline;
      frame_delay = first_beat[n] - decode_start[n] - decode_last[n];
      idle_count += int'(idle_start[n]);
      $display("%8d  %5d  %9d  %10d  %7d  %11d  %7d.%02d  %4d  %11d  %11d  %4s  %9d", FIRST_CODEWORD + n,
               frame_number[n], last_sent, first_beat[n], latency, decode_last[n],
               decode_last[n] / ITERATION_CYCLES, (100 * (decode_last[n] % ITERATION_CYCLES)) / ITERATION_CYCLES,
               waited[n], delay[n], frame_delay, idle_start[n] ? "yes" : "no", truncated[n]);
      if (waited[n] < 0)
        fail($sformatf("codeword %0d: first beat %0d cycles after its last symbol, before a decode of %0d could end",
                       FIRST_CODEWORD + n, latency, decode_last[n]));
      if (decode_last[n] >= ITERATIONS * ITERATION_CYCLES)
        fail($sformatf("codeword %0d: DECODE_LAST %0d is not cut short at full rate", FIRST_CODEWORD + n,
                       decode_last[n]));
      if (delay[n] > START_DELAY_LIMIT)
        fail($sformatf("codeword %0d: decode starts %0d cycles late, over %0d", FIRST_CODEWORD + n, delay[n],
                       START_DELAY_LIMIT));
      if (frame_delay > FRAME_DELAY_LIMIT)
        fail($sformatf("codeword %0d: first beat %0d cycles after the decode ended, over %0d", FIRST_CODEWORD + n,
                       frame_delay, FRAME_DELAY_LIMIT));
      if (waited[n] > wait_limit)
        fail($sformatf("codeword %0d: latency %0d less DECODE_LAST %0d is %0d, over %0d", FIRST_CODEWORD + n,
                       latency, decode_last[n], waited[n], wait_limit));
    end
    $display("%0d of %0d decodes started on an idle decoder", idle_count, CHECKED);

    // a delay that builds up shows as later codewords later than any of the first half
    for (int n = 0; n < CHECKED / 2; n++) begin
      early_wait = waited[n] > early_wait ? waited[n] : early_wait;
      early_delay = delay[n] > early_delay ? delay[n] : early_delay;
    end
    for (int n = CHECKED / 2; n < CHECKED; n++) begin
      if (waited[n] > early_wait + GROWTH_TOLERANCE || delay[n] > early_delay + GROWTH_TOLERANCE)
        fail($sformatf("codeword %0d: wait %0d and start delay %0d, the first %0d codewords reached %0d and %0d",
                       FIRST_CODEWORD + n, waited[n], delay[n], CHECKED / 2, early_wait, early_delay));
    end
    $display("largest wait %0d cycles in the first %0d codewords, bound %0d; largest start delay %0d, bound %0d",
             early_wait, CHECKED / 2, wait_limit, early_delay, START_DELAY_LIMIT);
  endtask

  // power-on: both resets fall after the start, so that gated registers see a reset edge in two-state simulation
  task automatic power_on();
    repeat (4) @(posedge clk_core);
    rst_core_n <= #1 1'b0;
    rst_ctrl_n <= #1 1'b0;
    repeat (8) @(posedge clk_core);
    rst_core_n <= #1 1'b1;
    rst_ctrl_n <= #1 1'b1;
    repeat (4) @(posedge clk_core);
    powered = 1;
    @(posedge clk_ctrl);
  endtask

  initial begin : main
    string       folder;
    int          seed;
    real         p_signal = 0.9;
    real         p_background = 0.0005;
    longint      wait_limit = COMPLETION_LAG + PIPELINE_LIMIT + START_DELAY_LIMIT + FRAME_DELAY_LIMIT;
    logic [31:0] data;
    longint      at;
    longint      largest = 0;

    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases/long_channel";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("p_signal=%f", p_signal));
    void'($value$plusargs("p_background=%f", p_background));
    void'($value$plusargs("wait_limit=%d", wait_limit));
    void'($urandom(seed));
    signal_threshold = longint'(p_signal * 4294967296.0);
    background_threshold = longint'(p_background * 4294967296.0);
    load_cases(folder);
    $display("deadline bench: %s, seed %0d, codewords %0d to %0d, ITERATIONS %0d", folder, seed, FIRST_CODEWORD,
             LAST_CODEWORD, ITERATIONS);

    $assertoff;
    power_on();
    $asserton;

    // two engines, and SLOT_WIDTH at full rate from reset
    axi_read(REG_CONFIG, data, at);
    if (data[3:0] != 4'd2)
      fail($sformatf("CONFIG reports %0d engines; the bench needs the block built with SCPPM_ENGINES=2", data[3:0]));
    expect_register(REG_SLOT_WIDTH, "SLOT_WIDTH", FULL_RATE_WIDTH, "first read after reset");
    axi_write(REG_ITERATIONS, ITERATIONS);
    expect_register(REG_ITERATIONS, "ITERATIONS", ITERATIONS, "read after the write");

    start_stream(FIRST_CODEWORD, LEAD_SYMBOLS);
    watchdog_cycles = sent_cycle(LAST_CODEWORD) + 2 * 60000;

    // STATUS back to back, with the counters read at each frame's first beat
    while (!run_done || frame_starts.size() > 0) begin
      if (frame_starts.size() > 0)
        frame_counters(frame_starts.pop_front());
      else
        poll_status();
    end
    if (busy_seen)
      busy_intervals.push_back('{busy_rise, -1});

    // counters after the last frame
    foreach (decode_last[n])
      largest = decode_last[n] > largest ? decode_last[n] : largest;
    expect_register(REG_FRAMES, "FRAMES", frames_seen, "end of the run");
    expect_register(REG_PLACEHOLDERS, "PLACEHOLDERS", placeholders_seen, "end of the run");
    expect_register(REG_CRC_ERRORS, "CRC_ERRORS", 0, "end of the run");
    expect_register(REG_OVERRUNS, "OVERRUNS", 0, "end of the run");
    expect_register(REG_DROPPED, "DROPPED", 0, "end of the run");
    expect_register(REG_DECODED, "DECODED", CHECKED, "end of the run");
    expect_register(REG_TRUNCATED, "TRUNCATED", CHECKED, "end of the run");
    expect_register(REG_DECODE_MAX, "DECODE_MAX", largest, "end of the run");
    axi_read(REG_STATUS, data, at);
    if (data[1:0] != 2'd1)
      fail($sformatf("tracker state %0d at the end, expected locked", data[1:0]));

    place_decodes();
    judge_latency(wait_limit);

    finished = 1;
    $display("cycles %0d, frames %0d, decoded %0d, placeholders at start %0d", cycle, frames_seen, decoded_seen,
             placeholders_seen);
    $display("BENCH PASS");
    $finish;
  end

endmodule
