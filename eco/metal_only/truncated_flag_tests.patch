diff --git a/tb/scppm_tb.sv b/tb/scppm_tb.sv
--- a/tb/scppm_tb.sv
+++ b/tb/scppm_tb.sv
@@ -20,6 +20,9 @@
   // with fewer than two engines, full rate is faster than the rated rate and every decode is cut short
   localparam bit FULL_RATE_TRUNCATES = ENGINES < 2;
 
+  // CONFIG REVISION of the metal-only ECO
+  localparam logic [3:0] REVISION = 4'd1;
+
   // first channel codeword played, loop position 0
   localparam longint FIRST_CHANNEL = 12;
 
@@ -508,7 +511,7 @@
 
   function automatic logic [31:0] reset_value(int word);
     case (word)
-      0: return {DEVICE_ID, 12'h000, 4'(ENGINES)};
+      0: return {DEVICE_ID, 8'h00, REVISION, 4'(ENGINES)};
       2: return {4'h0, SLOT_WIDTH_RESET};
       3: return {19'h0, RATE_SHIFT_RESET, 3'h0, PHASE_SHIFT_RESET};
       4: return {20'h0, FLYWHEEL_LIMIT_RESET, 3'h0, MARKER_THRESHOLD_RESET};
@@ -588,11 +591,13 @@
   int          unmatched_frames = 0;
   int          frames_since_reset = 0;
   int          crc_since_reset = 0;
+  int          truncated_since_reset = 0;
   int          placeholders_since_reset = 0;
   int          clean_since_match = 0;
   int          frames_total = 0;
   longint      frame_codeword [$];
   int          frame_kind [$];
+  bit          frame_truncated [$];
   longint      frame_first_cycle [$];
 
   function automatic int codeword_flags(longint codeword);
@@ -646,8 +651,8 @@
     int     flags;
     string  names [3] = '{"decoded", "crc_error", "placeholder"};
 
-    if (frame_user[12])
-      fail($sformatf("frame %0d: frm_tuser bit 12 is set", number));
+    if (frame_user[12] && placeholder)
+      fail($sformatf("frame %0d: a placeholder with the truncated bit", number));
     if (number != (number_expected & 12'hFFF))
       fail($sformatf("frame sequence number %0d, expected %0d", number, number_expected & 12'hFFF));
     if (erasure != (crc_error | placeholder))
@@ -709,6 +714,9 @@
       placeholders_since_reset++;
     frame_codeword.push_back(codeword);
     frame_kind.push_back(kind);
+    frame_truncated.push_back(frame_user[12]);
+    if (frame_user[12])
+      truncated_since_reset++;
     frame_first_cycle.push_back(frame_start);
   endfunction
 
@@ -718,6 +726,7 @@
     unmatched_frames = 0;
     frames_since_reset = 0;
     crc_since_reset = 0;
+    truncated_since_reset = 0;
     placeholders_since_reset = 0;
     clean_since_match = 0;
     beat = 0;
@@ -1022,6 +1031,8 @@
     $display("FIGURE engines %0d", config_word[3:0]);
     if (truncated != 0)
       fail($sformatf("TRUNCATED is %0d at six iterations", truncated));
+    if (truncated_since_reset != 0)
+      fail($sformatf("%0d frames carry the truncated bit at six iterations", truncated_since_reset));
     if (decode_max == 0)
       fail("DECODE_MAX is zero after decoded frames");
     if (config_word[3:0] == 4'd2 && decode_max >= 50000)
@@ -1153,6 +1164,7 @@
     logic [31:0] data;
     longint      switched;
     int          expected = 0;
+    bit          cut;
     watchdog_cycles = periods(10.0);
     use_full_rate();
     axi_write(REG_ITERATIONS, 32'd15);
@@ -1190,11 +1202,16 @@
     if (busy_count[switched + 1] >= busy_count[switched] || busy_count[switched + 1] >= busy_count[switched + 2])
       fail("DECODE_LAST at two iterations is not under that at fifteen and at six");
 
-    // counters, while the decoder waits for the next codeword
+    // counters, while the decoder waits for the next codeword; the codeword decoded while ITERATIONS was written to
+    // 2 is cut against the fifteen taken at its start, so it carries the truncated bit
     foreach (frame_codeword[n]) begin
-      if (frame_kind[n] != KIND_PLACEHOLDER && (frame_codeword[n] <= switched
-                                              || (FULL_RATE_TRUNCATES && frame_codeword[n] > switched + 1)))
+      cut = frame_kind[n] != KIND_PLACEHOLDER && (frame_codeword[n] <= switched
+                                                  || (FULL_RATE_TRUNCATES && frame_codeword[n] > switched + 1));
+      if (cut)
         expected++;
+      if (frame_truncated[n] != cut)
+        fail($sformatf("frame %0d (codeword %0d): truncated bit %0d, expected %0d", n, frame_codeword[n],
+                       frame_truncated[n], cut));
     end
     expect_register(REG_TRUNCATED, expected, "TRUNCATED");
     expect_register(REG_DECODED, frames_since_reset - placeholders_since_reset, "DECODED");
@@ -1289,6 +1306,8 @@
     expect_register(REG_OVERRUNS, 0, "OVERRUNS");
     expect_register(REG_DECODED, decoded, "DECODED");
     expect_register(REG_TRUNCATED, 0, "TRUNCATED");
+    if (truncated_since_reset != 0)
+      fail($sformatf("%0d frames carry the truncated bit at six iterations", truncated_since_reset));
     expect_register(REG_DROPPED, 0, "DROPPED");
     expect_register(REG_DECODE_MAX, largest, "DECODE_MAX");
     expect_register(REG_FRAMES, frames_since_reset, "FRAMES");
@@ -1694,6 +1713,7 @@
     longint      frames_mark;
     longint      placeholders_mark;
     longint      crc_mark;
+    longint      truncated_mark;
     longint      clear_marks [2];
     longint      markers_between;
     logic [31:0] width;
@@ -1727,6 +1747,9 @@
     expect_count(prior[3], 1, "LOCK_LOSSES");
     expect_count(prior[6], frames_since_reset - placeholders_since_reset, "DECODED");
     expect_count(prior[7], frames_since_reset - placeholders_since_reset, "TRUNCATED");
+    if (truncated_since_reset != frames_since_reset - placeholders_since_reset)
+      fail($sformatf("%0d of %0d decoded frames carry the truncated bit before the first clear", truncated_since_reset,
+                     frames_since_reset - placeholders_since_reset));
     expect_count(prior[8], 0, "DROPPED");
     expect_count(prior[11], frames_since_reset, "FRAMES");
     expect_count(prior[12], crc_since_reset, "CRC_ERRORS");
@@ -1737,6 +1760,7 @@
     frames_mark = frames_since_reset;
     placeholders_mark = placeholders_since_reset;
     crc_mark = crc_since_reset;
+    truncated_mark = truncated_since_reset;
 
     // a frame held for 1.6 periods drops the codewords whose decodes end meanwhile
     wait (frame_open && beat >= 50);
@@ -1759,6 +1783,11 @@
     expect_count(prior[4], markers_between, "PERIODS");
     expect_count(prior[6], frames_since_reset - frames_mark, "DECODED");
     expect_count(prior[7], frames_since_reset - frames_mark, "TRUNCATED");
+    if (truncated_since_reset - truncated_mark
+        != frames_since_reset - frames_mark - (placeholders_since_reset - placeholders_mark))
+      fail($sformatf("%0d of %0d decoded frames carry the truncated bit between the clears",
+                     truncated_since_reset - truncated_mark,
+                     frames_since_reset - frames_mark - (placeholders_since_reset - placeholders_mark)));
     expect_count(prior[8], placeholders_since_reset - placeholders_mark, "DROPPED");
     expect_count(prior[11], frames_since_reset - frames_mark, "FRAMES");
     expect_count(prior[12], crc_since_reset - crc_mark, "CRC_ERRORS");
diff --git a/tests/e2/counter_clear_tb.sv b/tests/e2/counter_clear_tb.sv
--- a/tests/e2/counter_clear_tb.sv
+++ b/tests/e2/counter_clear_tb.sv
@@ -440,7 +440,8 @@
     int number = int'(frame_user[11:0]);
     if (number != int'(frames_seen % 4096))
       fail($sformatf("frame sequence number %0d, expected %0d", number, frames_seen % 4096));
-    if (frame_user[12] || frame_user[15] != (frame_user[14] | frame_user[13]) || (frame_user[14] && frame_user[13]))
+    if ((frame_user[12] && frame_user[13]) || frame_user[15] != (frame_user[14] | frame_user[13])
+        || (frame_user[14] && frame_user[13]))
       fail($sformatf("frame %0d: frm_tuser 0x%04h", number, frame_user));
     frames_seen++;
     crc_seen += frame_user[14];
diff --git a/tests/e2/deadline_tb.sv b/tests/e2/deadline_tb.sv
--- a/tests/e2/deadline_tb.sv
+++ b/tests/e2/deadline_tb.sv
@@ -387,8 +387,9 @@
 
     if (number != (frames_seen & 12'hFFF))
       fail($sformatf("frame sequence number %0d, expected %0d", number, frames_seen & 12'hFFF));
-    if (frame_user[12])
-      fail($sformatf("frame %0d: frm_tuser bit 12 is set", number));
+    if (frame_user[12] == frame_user[13])
+      fail($sformatf("frame %0d: truncated bit %0d with placeholder %0d, and every decode at %0d iterations is cut short",
+                     number, frame_user[12], frame_user[13], ITERATIONS));
     if (frame_user[15] != (frame_user[14] | frame_user[13]))
       fail($sformatf("frame %0d: erasure bit does not match crc_error and placeholder", number));
     if (frame_data[FRAME_BEATS - 1][25:0] != 0)
diff --git a/tests/unit/datapath_regs_tb.sv b/tests/unit/datapath_regs_tb.sv
--- a/tests/unit/datapath_regs_tb.sv
+++ b/tests/unit/datapath_regs_tb.sv
@@ -176,7 +176,7 @@
 
   function automatic logic [31:0] reset_value(input int address);
     case (address)
-      8'h00:   return 32'h5C50_0000 | ENGINES;
+      8'h00:   return 32'h5C50_0010 | ENGINES;
       8'h08:   return 32'(SLOT_WIDTH_RESET);
       8'h0C:   return 32'h0000_1004;
       8'h10:   return 32'h0000_0412;
@@ -344,7 +344,7 @@
         write(8'(a), 32'hFFFF_FFFF, 4'b1111);
       end
     end
-    expect_read(8'h00, 32'h5C50_0000 | ENGINES);
+    expect_read(8'h00, 32'h5C50_0010 | ENGINES);
     expect_read(8'h1C, 32'h0);
     expect_read(8'h3C, counter[5]);
     expect_read(8'h18, 32'h0000_00A5);
diff --git a/tests/e2/truncated_flag_tb.sv b/tests/e2/truncated_flag_tb.sv
new file mode 100644
--- /dev/null
+++ b/tests/e2/truncated_flag_tb.sv
@@ -0,0 +1,1022 @@
+`timescale 1ns/1ps
+
+module truncated_flag_tb;
+  import scppm_pkg::*;
+
+  // stimulus format
+  localparam int CHANNEL_SYMBOLS = MARKER_SYMBOLS + CODEWORD_SYMBOLS;
+  localparam int CHANNEL_SLOTS = CHANNEL_SYMBOLS * SLOTS_PER_SYMBOL;
+  localparam int LOOP_CODEWORDS = 12;
+  localparam int STREAM_LENGTH = LOOP_CODEWORDS * CHANNEL_SYMBOLS;
+  localparam real CYCLE_UNITS = 8192.0;
+  localparam int LEAD_SYMBOLS = 640;
+  localparam longint FIRST_CHANNEL = 12;
+  localparam real PULSE_JITTER = 0.05;
+
+  // codeword periods in clk_core cycles: full rate at two engines, a rate at which fifteen iterations are cut
+  // after seven, and one at which they are cut after about five
+  localparam real FULL_RATE_PERIOD = 60000.0;
+  localparam real TRUNCATING_PERIOD = 56001.0;
+  localparam real TRAFFIC_PERIOD = 40001.0;
+
+  // one inner and one outer pass; a decode runs whole iterations, since a pass is never abandoned
+  localparam longint ITERATION_CYCLES = ENGINES == 2 ? 7687 : 15243;
+  localparam longint ITERATION_SLACK = 64;
+
+  // A decoded frame is offered at most about 2,500 cycles after its last decision is written, so its decode started
+  // within this many cycles before its first beat less DECODE_LAST.
+  localparam longint FRAME_LATENCY = 3000;
+
+  localparam logic [31:0] CONFIG_VALUE = {16'h5C50, 8'h00, 4'd1, 4'(ENGINES)};
+  localparam logic [4:0] MARKER_THRESHOLD = 5'd18;
+  localparam int ITERATIONS_DEFAULT = 6;
+  localparam int AXI_TIMEOUT = 4000;
+
+  // register map
+  localparam logic [7:0] REG_CONFIG = 8'h00;
+  localparam logic [7:0] REG_CONTROL = 8'h04;
+  localparam logic [7:0] REG_SLOT_WIDTH = 8'h08;
+  localparam logic [7:0] REG_MARKER = 8'h10;
+  localparam logic [7:0] REG_ITERATIONS = 8'h14;
+  localparam logic [7:0] REG_STATUS = 8'h20;
+  localparam logic [7:0] REG_DECODED = 8'h40;
+  localparam logic [7:0] REG_TRUNCATED = 8'h44;
+  localparam logic [7:0] REG_DROPPED = 8'h48;
+  localparam logic [7:0] REG_DECODE_LAST = 8'h4C;
+  localparam logic [7:0] REG_FRAMES = 8'h54;
+  localparam logic [7:0] REG_CRC_ERRORS = 8'h58;
+  localparam logic [7:0] REG_PLACEHOLDERS = 8'h5C;
+
+  localparam logic [31:0] RESTART = 32'h1;
+
+  // clocks
+  real    period_ns = 8.695;
+  bit     clk_core = 1'b0;
+  bit     clk_ctrl = 1'b0;
+  longint cycle = 0;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever begin
+      #(period_ns / 2.0);
+      clk_core = 1'b1;
+      clk_ctrl = ~clk_ctrl;
+      #(period_ns / 2.0);
+      clk_core = 1'b0;
+    end
+  end
+
+  // ports, driven 1 ns after the rising edge of clk_core and sampled at its falling edge
+  logic        rst_core_n = 1'b1;
+  logic        rst_ctrl_n = 1'b1;
+  logic [63:0] tag_time = '0;
+  logic [1:0]  tag_valid = '0;
+  logic [31:0] frm_tdata;
+  logic [15:0] frm_tuser;
+  logic        frm_tlast;
+  logic        frm_tvalid;
+  logic        frm_tready = 1'b1;
+  logic [7:0]  axil_awaddr = '0;
+  logic        axil_awvalid = 1'b0;
+  logic        axil_awready;
+  logic [31:0] axil_wdata = '0;
+  logic [3:0]  axil_wstrb = '0;
+  logic        axil_wvalid = 1'b0;
+  logic        axil_wready;
+  logic [1:0]  axil_bresp;
+  logic        axil_bvalid;
+  logic        axil_bready = 1'b0;
+  logic [7:0]  axil_araddr = '0;
+  logic        axil_arvalid = 1'b0;
+  logic        axil_arready;
+  logic [31:0] axil_rdata;
+  logic [1:0]  axil_rresp;
+  logic        axil_rvalid;
+  logic        axil_rready = 1'b0;
+  logic [3:0]  scan_out;
+
+  scppm_channel dut (
+    .clk_core     (clk_core),
+    .clk_ctrl     (clk_ctrl),
+    .rst_core_n   (rst_core_n),
+    .rst_ctrl_n   (rst_ctrl_n),
+    .tag_time     (tag_time),
+    .tag_valid    (tag_valid),
+    .frm_tdata    (frm_tdata),
+    .frm_tuser    (frm_tuser),
+    .frm_tlast    (frm_tlast),
+    .frm_tvalid   (frm_tvalid),
+    .frm_tready   (frm_tready),
+    .axil_awaddr  (axil_awaddr),
+    .axil_awvalid (axil_awvalid),
+    .axil_awready (axil_awready),
+    .axil_wdata   (axil_wdata),
+    .axil_wstrb   (axil_wstrb),
+    .axil_wvalid  (axil_wvalid),
+    .axil_wready  (axil_wready),
+    .axil_bresp   (axil_bresp),
+    .axil_bvalid  (axil_bvalid),
+    .axil_bready  (axil_bready),
+    .axil_araddr  (axil_araddr),
+    .axil_arvalid (axil_arvalid),
+    .axil_arready (axil_arready),
+    .axil_rdata   (axil_rdata),
+    .axil_rresp   (axil_rresp),
+    .axil_rvalid  (axil_rvalid),
+    .axil_rready  (axil_rready),
+    .scan_en      (1'b0),
+    .scan_mode    (1'b0),
+    .scan_in      (4'b0000),
+    .scan_out     (scan_out)
+  );
+
+  // verdict
+  bit     finished = 0;
+  longint watchdog_cycles = 1_000_000;
+
+  function automatic void fail(string message);
+    if (!finished) begin
+      finished = 1;
+      $display("ERROR at cycle %0d: %s", cycle, message);
+      $display("BENCH FAIL %s", message);
+      $finish;
+    end
+  endfunction
+
+  initial begin
+    wait (cycle >= watchdog_cycles);
+    fail($sformatf("watchdog: no verdict within %0d cycles", watchdog_cycles));
+  end
+
+  // port samples
+  logic        awready;
+  logic        wready;
+  logic [1:0]  bresp;
+  logic        bvalid;
+  logic        arready;
+  logic [31:0] rdata;
+  logic [1:0]  rresp;
+  logic        rvalid;
+  logic [31:0] tdata;
+  logic [15:0] tuser;
+  logic        tlast;
+  logic        tvalid;
+
+  // internal resets as the interface specifies them
+  logic [3:0] core_sync = 4'b0000;
+  bit         core_running = 0;
+  bit         powered = 0;
+
+  always @(negedge clk_core) begin : sample
+    cycle <= cycle + 1;
+    awready = axil_awready;
+    wready = axil_wready;
+    bresp = axil_bresp;
+    bvalid = axil_bvalid;
+    arready = axil_arready;
+    rdata = axil_rdata;
+    rresp = axil_rresp;
+    rvalid = axil_rvalid;
+    tdata = frm_tdata;
+    tuser = frm_tuser;
+    tlast = frm_tlast;
+    tvalid = frm_tvalid;
+    core_running = core_sync[3];
+    core_sync = {core_sync[2:0], rst_core_n};
+  end
+
+  // stimulus generator
+  longint unsigned stimulus_state = 1;
+
+  function automatic int unsigned draw(inout longint unsigned state);
+    state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
+    return int'(state >> 32);
+  endfunction
+
+  function automatic real uniform();
+    return real'(draw(stimulus_state)) / 4294967296.0;
+  endfunction
+
+  function automatic int draw_range(inout longint unsigned state, input int low, input int high);
+    return low + int'(longint'(draw(state)) % longint'(high - low + 1));
+  endfunction
+
+  // channel files
+  logic [4:0] stream [STREAM_LENGTH];
+  bit         crc_stream = 0;
+
+  task automatic load_stream();
+    string name = crc_stream ? "tests/cases/channel/crc_stream.hex" : "tests/cases/channel/good_stream.hex";
+    foreach (stream[i]) stream[i] = 5'h10;
+    $readmemh(name, stream);
+    foreach (stream[i]) begin
+      if (stream[i] > 5'd15)
+        fail($sformatf("%s has no symbol %0d", name, i));
+    end
+  endtask
+
+  // tag stimulus
+  typedef struct {
+    longint stamp;
+    longint due;
+  } tag_t;
+
+  typedef struct {
+    longint first;
+    longint last;
+  } fade_t;
+
+  tag_t       tag_queue [$];
+  fade_t      fades [$];
+  bit         stream_on = 0;
+  longint     symbol_next = 0;
+  real        time_origin = 0.0;
+  real        slot_width = FULL_RATE_PERIOD * CYCLE_UNITS / real'(CHANNEL_SLOTS);
+  real        signal_probability = 0.95;
+  real        background_probability = 0.0005;
+  longint     last_due = 0;
+  int         last_due_count = 0;
+  logic [1:0] valids_driven = 2'b00;
+
+  function automatic real symbol_time(longint symbol);
+    return time_origin + real'(symbol) * real'(SLOTS_PER_SYMBOL) * slot_width;
+  endfunction
+
+  function automatic longint channel_cycle(longint channel);
+    return longint'($floor(symbol_time(channel * CHANNEL_SYMBOLS) / CYCLE_UNITS));
+  endfunction
+
+  function automatic longint marker_end_cycle(longint channel);
+    return longint'($floor(symbol_time(channel * CHANNEL_SYMBOLS + MARKER_SYMBOLS) / CYCLE_UNITS));
+  endfunction
+
+  function automatic longint period_cycles();
+    return longint'(real'(CHANNEL_SLOTS) * slot_width / CYCLE_UNITS);
+  endfunction
+
+  function automatic longint current_channel();
+    return (symbol_next - 1) / CHANNEL_SYMBOLS;
+  endfunction
+
+  // signal detections gather round the slot centre, where the slot loop measures them
+  function automatic real pulse_fraction();
+    real sum = 0.0;
+    real fraction;
+    for (int n = 0; n < 12; n++)
+      sum += uniform();
+    fraction = 0.5 + PULSE_JITTER * (sum - 6.0);
+    return fraction < 0.0 ? 0.0 : fraction > 0.999999 ? 0.999999 : fraction;
+  endfunction
+
+  function automatic bit faded(longint at);
+    foreach (fades[i]) begin
+      if (at >= fades[i].first && at < fades[i].last)
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  function automatic void push_tag(longint stamp, longint due);
+    tag_t entry;
+    entry.stamp = stamp;
+    entry.due = due;
+    if (entry.due < last_due)
+      entry.due = last_due;
+    if (entry.due == last_due && last_due_count == 2)
+      entry.due = last_due + 1;
+    if (entry.due == last_due) begin
+      last_due_count++;
+    end else begin
+      last_due = entry.due;
+      last_due_count = 1;
+    end
+    tag_queue.push_back(entry);
+  endfunction
+
+  function automatic void push_detection(real slot_start, real fraction);
+    longint stamp = longint'($floor(slot_start + fraction * slot_width));
+    if (real'(stamp) < slot_start)
+      stamp = longint'($ceil(slot_start));
+    push_tag(stamp, (stamp >>> 13) + longint'(draw_range(stimulus_state, 0, TAG_LATENCY_MAX)));
+  endfunction
+
+  function automatic void make_symbol(longint symbol);
+    int  position = int'(symbol % STREAM_LENGTH);
+    int  value = int'(stream[position][3:0]);
+    real start = symbol_time(symbol);
+    bit  signal = !faded(longint'($floor(start / CYCLE_UNITS)));
+    bit  pulse;
+    for (int slot = 0; slot < SLOTS_PER_SYMBOL; slot++) begin
+      pulse = slot == value && signal;
+      if (uniform() < (pulse ? signal_probability : background_probability))
+        push_detection(start + real'(slot) * slot_width, pulse ? pulse_fraction() : uniform());
+    end
+  endfunction
+
+  task automatic start_stream(real place);
+    symbol_next = FIRST_CHANNEL * CHANNEL_SYMBOLS - LEAD_SYMBOLS;
+    time_origin = real'(cycle + 4) * CYCLE_UNITS + place - real'(symbol_next) * real'(SLOTS_PER_SYMBOL) * slot_width;
+    stream_on = 1;
+  endtask
+
+  always @(posedge clk_core) begin : tag_port
+    logic [63:0] times;
+    logic [1:0]  valids;
+    tag_t        entry;
+
+    while (stream_on && symbol_time(symbol_next) < real'(cycle + 40) * CYCLE_UNITS) begin
+      make_symbol(symbol_next);
+      symbol_next++;
+    end
+
+    times = '0;
+    valids = '0;
+    for (int n = 0; n < 2; n++) begin
+      if (tag_queue.size() > 0 && tag_queue[0].due <= cycle) begin
+        entry = tag_queue.pop_front();
+        if (cycle - (entry.stamp >>> 13) > TAG_LATENCY_MAX || cycle < (entry.stamp >>> 13))
+          fail("stimulus: a tag outside its latency window");
+        times[32 * n +: 32] = entry.stamp[31:0];
+        valids[n] = 1'b1;
+      end
+    end
+    if (valids != valids_driven) begin
+      tag_valid <= #1 valids;
+      valids_driven = valids;
+    end
+    if (valids != 2'b00)
+      tag_time <= #1 times;
+  end
+
+  // frames offered and judged
+  typedef struct {
+    longint      frame;
+    longint      offered;
+    logic [15:0] user;
+  } offer_t;
+
+  typedef struct {
+    longint frame;
+    longint offered;
+    longint busy;
+    int     run;
+    int     due;
+    int     now;
+    bit     cut;
+    bit     flag;
+  } judged_t;
+
+  judged_t     judged [$];
+
+  // a core reset starts the frames again from sequence number 0
+  int          epoch = 0;
+  bit          was_running = 0;
+
+  // Frame sink. frm_tready is low from stall_from to stall_until. Each frame is recorded; a frame that is not a
+  // placeholder is also queued, at its first offered beat, for the flag judge below.
+  longint      stall_from = 0;
+  longint      stall_until = 0;
+  int          beat = 0;
+  bit          frame_open = 0;
+  bit          beat_held = 0;
+  logic [31:0] held_data;
+  logic [15:0] held_user;
+  logic        held_last;
+  logic [15:0] frame_user;
+  longint      frames_seen = 0;
+  longint      decoded_seen = 0;
+  longint      flagged_seen = 0;
+  longint      placeholders_seen = 0;
+  longint      crc_seen = 0;
+  longint      flagged_crc_seen = 0;
+  logic [15:0] frame_users [$];
+  offer_t      offers [$];
+
+  function automatic void frame_done();
+    int number = int'(frame_user[11:0]);
+    if (number != int'(frames_seen % 4096))
+      fail($sformatf("frame sequence number %0d, expected %0d", number, frames_seen % 4096));
+    if (frame_user[15] != (frame_user[14] | frame_user[13]) || (frame_user[14] && frame_user[13]))
+      fail($sformatf("frame %0d: frm_tuser 0x%04h", number, frame_user));
+    if (frame_user[13] && frame_user[12])
+      fail($sformatf("frame %0d: a placeholder with the truncated bit, frm_tuser 0x%04h", number, frame_user));
+    frames_seen++;
+    placeholders_seen += frame_user[13];
+    decoded_seen += !frame_user[13];
+    flagged_seen += frame_user[12];
+    crc_seen += frame_user[14];
+    flagged_crc_seen += frame_user[14] && frame_user[12];
+    frame_users.push_back(frame_user);
+    $display("frame %0d ends at cycle %0d: tuser 0x%04h", number, cycle, frame_user);
+  endfunction
+
+  function automatic void sink_reset();
+    epoch++;
+    frames_seen = 0;
+    decoded_seen = 0;
+    flagged_seen = 0;
+    placeholders_seen = 0;
+    crc_seen = 0;
+    flagged_crc_seen = 0;
+    frame_users.delete();
+    offers.delete();
+    judged.delete();
+  endfunction
+
+  always @(posedge clk_core) begin : frame_sink
+    bit ready_next;
+    if (!core_running || !powered) begin
+      if (was_running)
+        sink_reset();
+      beat = 0;
+      frame_open = 0;
+      beat_held = 0;
+    end else begin
+      if ($isunknown(tvalid))
+        fail("frm_tvalid is unknown");
+      if (beat_held && (tvalid !== 1'b1 || tdata !== held_data || tuser !== held_user || tlast !== held_last))
+        fail($sformatf("frame beat %0d changed or was withdrawn before it was transferred", beat));
+      if (tvalid === 1'b1) begin
+        if ($isunknown({tdata, tuser, tlast}))
+          fail("frame beat with unknown bits");
+        if (!frame_open) begin
+          frame_open = 1;
+          if (!tuser[13])
+            offers.push_back('{frames_seen, cycle, tuser});
+        end
+        if (frm_tready === 1'b1) begin
+          if (beat == 0)
+            frame_user = tuser;
+          else if (tuser !== frame_user)
+            fail($sformatf("frm_tuser changed at beat %0d, 0x%04h after 0x%04h", beat, tuser, frame_user));
+          if (tlast !== (beat == FRAME_BEATS - 1))
+            fail($sformatf("frm_tlast is %0d at beat %0d", tlast, beat));
+          if (tuser[13] && tdata != 0)
+            fail($sformatf("placeholder with data in beat %0d", beat));
+          beat++;
+          if (beat == FRAME_BEATS) begin
+            frame_done();
+            beat = 0;
+            frame_open = 0;
+          end
+        end
+      end
+      beat_held = tvalid === 1'b1 && frm_tready !== 1'b1;
+      held_data = tdata;
+      held_user = tuser;
+      held_last = tlast;
+    end
+    was_running = core_running && powered;
+    ready_next = !(cycle + 1 >= stall_from && cycle + 1 < stall_until);
+    if (ready_next !== frm_tready)
+      frm_tready <= #1 ready_next;
+  end
+
+  // AXI4-Lite master. Writes come from the test alone; reads from the test and from the flag judge take turns.
+  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output longint accepted);
+    int waited = 0;
+    axil_awaddr <= #1 address;
+    axil_wdata <= #1 data;
+    axil_wstrb <= #1 4'hF;
+    axil_awvalid <= #1 1'b1;
+    axil_wvalid <= #1 1'b1;
+    do begin
+      @(posedge clk_ctrl);
+      if (awready !== wready)
+        fail("axil_awready and axil_wready differ");
+      if (++waited > AXI_TIMEOUT)
+        fail($sformatf("a write to 0x%02h was not accepted", address));
+    end while (awready !== 1'b1);
+    accepted = cycle;
+    axil_awvalid <= #1 1'b0;
+    axil_wvalid <= #1 1'b0;
+    axil_bready <= #1 1'b1;
+    do begin
+      @(posedge clk_ctrl);
+      if (++waited > AXI_TIMEOUT)
+        fail($sformatf("a write to 0x%02h got no response", address));
+    end while (bvalid !== 1'b1);
+    if (bresp !== 2'b00)
+      fail("write response is not OKAY");
+    axil_bready <= #1 1'b0;
+  endtask
+
+  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output longint accepted);
+    int waited = 0;
+    axil_araddr <= #1 address;
+    axil_arvalid <= #1 1'b1;
+    do begin
+      @(posedge clk_ctrl);
+      if (++waited > AXI_TIMEOUT)
+        fail($sformatf("a read of 0x%02h was not accepted", address));
+    end while (arready !== 1'b1);
+    accepted = cycle;
+    axil_arvalid <= #1 1'b0;
+    axil_rready <= #1 1'b1;
+    do begin
+      @(posedge clk_ctrl);
+      if (++waited > AXI_TIMEOUT)
+        fail($sformatf("a read of 0x%02h got no data", address));
+    end while (rvalid !== 1'b1);
+    if (rresp !== 2'b00 || $isunknown(rdata))
+      fail($sformatf("read of 0x%02h: response %0d, data 0x%08h", address, rresp, rdata));
+    data = rdata;
+    axil_rready <= #1 1'b0;
+  endtask
+
+  bit read_owned = 0;
+
+  task automatic read_register(logic [7:0] address, output logic [31:0] data);
+    longint accepted;
+    @(posedge clk_ctrl);
+    while (read_owned)
+      @(posedge clk_ctrl);
+    read_owned = 1;
+    axi_read(address, data, accepted);
+    read_owned = 0;
+  endtask
+
+  task automatic write_register(logic [7:0] address, logic [31:0] data, output longint accepted);
+    @(posedge clk_ctrl);
+    axi_write(address, data, accepted);
+  endtask
+
+  task automatic expect_register(logic [7:0] address, longint value, string name);
+    logic [31:0] data;
+    read_register(address, data);
+    if (longint'(data) != value)
+      fail($sformatf("%s reads %0d, expected %0d", name, data, value));
+  endtask
+
+  // ITERATIONS as written, each value from the core cycle after its write was accepted
+  typedef struct {
+    longint from;
+    int     value;
+  } setting_t;
+
+  setting_t iterations_log [$];
+
+  function automatic int iterations_taken(logic [31:0] data);
+    return data[3:0] == 4'd0 ? 1 : int'(data[3:0]);
+  endfunction
+
+  task automatic write_iterations(int value);
+    longint accepted;
+    write_register(REG_ITERATIONS, 32'(value), accepted);
+    iterations_log.push_back('{accepted + 1, iterations_taken(32'(value))});
+    $display("ITERATIONS %0d from cycle %0d", value, accepted + 1);
+  endtask
+
+  function automatic int iterations_now();
+    return iterations_log[iterations_log.size() - 1].value;
+  endfunction
+
+  // the ITERATIONS value in force over a window of cycles, which no write may fall in
+  function automatic int iterations_over(longint first, longint last, longint frame);
+    int value = iterations_log[0].value;
+    foreach (iterations_log[n]) begin
+      if (iterations_log[n].from > first && iterations_log[n].from <= last)
+        fail($sformatf("an ITERATIONS write at cycle %0d is too near the start of the decode of frame %0d to judge",
+                       iterations_log[n].from, frame));
+      if (iterations_log[n].from <= first)
+        value = iterations_log[n].value;
+    end
+    return value;
+  endfunction
+
+  // Flag judge. For each decoded frame DECODE_LAST is read at its first beat, before the next decode can end
+  // (a decode takes at least one iteration, 7,687 cycles). Its busy cycles give the iterations run, and its start
+  // gives the ITERATIONS value taken. The frame must carry bit 12 exactly when fewer iterations were run.
+  task automatic judge_frames();
+    offer_t      entry;
+    judged_t     verdict;
+    logic [31:0] busy;
+    longint      start;
+    int          seen_epoch;
+    forever begin
+      wait (offers.size() > 0);
+      entry = offers.pop_front();
+      seen_epoch = epoch;
+      read_register(REG_DECODE_LAST, busy);
+      if (epoch != seen_epoch)
+        continue;
+      if (cycle - entry.offered > ITERATION_CYCLES / 2)
+        fail($sformatf("DECODE_LAST for frame %0d read %0d cycles after its first beat", entry.frame,
+                       cycle - entry.offered));
+      verdict.frame = entry.frame;
+      verdict.offered = entry.offered;
+      verdict.busy = longint'(busy);
+      verdict.run = int'((verdict.busy + ITERATION_CYCLES / 2) / ITERATION_CYCLES);
+      if (verdict.run < 1 || verdict.busy > longint'(verdict.run) * ITERATION_CYCLES + ITERATION_SLACK
+          || verdict.busy + ITERATION_SLACK < longint'(verdict.run) * ITERATION_CYCLES)
+        fail($sformatf("frame %0d: DECODE_LAST %0d is not a whole number of iterations of %0d cycles", entry.frame,
+                       busy, ITERATION_CYCLES));
+      start = entry.offered - verdict.busy;
+      verdict.due = iterations_over(start - FRAME_LATENCY - 8, start + 8, entry.frame);
+      verdict.now = iterations_now();
+      verdict.cut = verdict.run < verdict.due;
+      verdict.flag = entry.user[12];
+      judged.push_back(verdict);
+      $display("frame %0d: %0d iterations run (DECODE_LAST %0d) of %0d taken at its start, ITERATIONS now %0d, bit 12 %0d",
+               entry.frame, verdict.run, busy, verdict.due, verdict.now, verdict.flag);
+      if (verdict.flag != verdict.cut)
+        fail($sformatf("frame %0d (frm_tuser 0x%04h): bit 12 is %0d after %0d of %0d iterations", entry.frame,
+                       entry.user, verdict.flag, verdict.run, verdict.due));
+    end
+  endtask
+
+  function automatic int count_judged(int due, int run, int now, bit cut);
+    int count = 0;
+    foreach (judged[n]) begin
+      if ((due < 0 || judged[n].due == due) && (run < 0 || judged[n].run == run)
+          && (now < 0 || judged[n].now == now) && judged[n].cut == cut)
+        count++;
+    end
+    return count;
+  endfunction
+
+  // timing helpers
+  task automatic wait_cycles(longint count);
+    repeat (count) @(posedge clk_core);
+  endtask
+
+  task automatic wait_judged(int count);
+    wait (judged.size() >= count);
+  endtask
+
+  // frames judged with the given ITERATIONS value taken at their start
+  function automatic int count_due(int due);
+    return count_judged(due, -1, -1, 0) + count_judged(due, -1, -1, 1);
+  endfunction
+
+  task automatic wait_due(int due, int count);
+    while (count_due(due) < count)
+      @(posedge clk_core);
+  endtask
+
+  task automatic core_reset(int cycles);
+    rst_core_n <= #1 1'b0;
+    repeat (cycles) @(posedge clk_core);
+    rst_core_n <= #1 1'b1;
+  endtask
+
+  task automatic ctrl_reset(int cycles);
+    rst_ctrl_n <= #1 1'b0;
+    repeat (2 * cycles) @(posedge clk_core);
+    rst_ctrl_n <= #1 1'b1;
+  endtask
+
+  // both resets assert after the start, so that registers on gated clocks see the reset in a two-state simulation
+  task automatic power_on();
+    repeat (4) @(posedge clk_core);
+    rst_core_n <= #1 1'b0;
+    rst_ctrl_n <= #1 1'b0;
+    repeat (4) @(posedge clk_core);
+    powered = 1;
+    repeat (4) @(posedge clk_core);
+    rst_core_n <= #1 1'b1;
+    rst_ctrl_n <= #1 1'b1;
+    repeat (8) @(posedge clk_core);
+    iterations_log.delete();
+    iterations_log.push_back('{0, ITERATIONS_DEFAULT});
+  endtask
+
+  // stream set-up: rate, a flywheel limit of 1 so that the tracker searches at the first missed marker, and the
+  // iterations
+  function automatic logic [31:0] width_register(real period);
+    return 32'(longint'($floor(period * CYCLE_UNITS / real'(CHANNEL_SLOTS) * 256.0 + 0.5)));
+  endfunction
+
+  task automatic set_channel(real period, int iterations);
+    longint accepted;
+    slot_width = period * CYCLE_UNITS / real'(CHANNEL_SLOTS);
+    write_register(REG_SLOT_WIDTH, width_register(period), accepted);
+    write_register(REG_MARKER, {20'h0, 4'd1, 3'h0, MARKER_THRESHOLD}, accepted);
+    write_register(REG_CONTROL, RESTART, accepted);
+    if (iterations != ITERATIONS_DEFAULT)
+      write_iterations(iterations);
+  endtask
+
+  task automatic start_channel(real period, int iterations, real place);
+    set_channel(period, iterations);
+    start_stream(place);
+  endtask
+
+  // a write in the middle of the decode after the last judged frame, well away from every decode start
+  task automatic write_iterations_after_judged(int value, longint delay);
+    if (cycle > judged[judged.size() - 1].offered + delay / 2)
+      wait_judged(judged.size() + 1);
+    wait (cycle >= judged[judged.size() - 1].offered + delay);
+    write_iterations(value);
+  endtask
+
+  // Holds the next decoded frame at beat 100 for the given time, so that the decodes that end meanwhile are
+  // dropped. Returns the held frame's number.
+  task automatic hold_next_frame(longint length, output longint held);
+    wait (frame_open && beat >= 100 && !frame_user[13]);
+    held = frames_seen;
+    stall_from = cycle + 1;
+    stall_until = stall_from + length;
+    $display("frame %0d held from cycle %0d to %0d", held, stall_from, stall_until);
+    wait (cycle >= stall_until);
+  endtask
+
+  // Ends the stream and waits until the tracker searches, the decoder is idle and every decoded frame is sent and
+  // judged; TRUNCATED then no longer changes.
+  task automatic end_stream();
+    logic [31:0] status;
+    stream_on = 0;
+    wait (tag_queue.size() == 0);
+    do begin
+      wait_cycles(2000);
+      read_register(REG_STATUS, status);
+    end while (status[1:0] != 2'd0 || status[4] || status[5]);
+    wait_cycles(FRAME_LATENCY + 2 * FRAME_BEATS);
+    read_register(REG_STATUS, status);
+    if (status[4] || status[5])
+      fail($sformatf("STATUS 0x%08h after the stream ended: the decoder or the frame output is still busy", status));
+    wait (offers.size() == 0 && !frame_open);
+    wait_cycles(100);
+    if (judged.size() != decoded_seen)
+      fail($sformatf("%0d decoded frames, %0d judged", decoded_seen, judged.size()));
+  endtask
+
+  // the frames sent with bit 12 plus the cut codewords dropped equal TRUNCATED once every frame has been sent
+  task automatic expect_totals(longint dropped_cut);
+    logic [31:0] truncated;
+    read_register(REG_TRUNCATED, truncated);
+    $display("TRUNCATED %0d, frames with bit 12 %0d (%0d of them with crc_error), cut codewords dropped %0d", truncated,
+             flagged_seen, flagged_crc_seen, dropped_cut);
+    if (longint'(truncated) != flagged_seen + dropped_cut)
+      fail($sformatf("TRUNCATED reads %0d, %0d frames were sent with bit 12 and %0d cut codewords were dropped",
+                     truncated, flagged_seen, dropped_cut));
+    if (flagged_seen != longint'(count_judged(-1, -1, -1, 1)))
+      fail("the frames with bit 12 are not those judged cut");
+  endtask
+
+  // runs
+
+  // every decode at fifteen iterations is cut after seven; adjacent codewords lie in the two halves of the
+  // codeword buffer
+  task automatic run_cut_sent();
+    int adjacent = 0;
+    watchdog_cycles = 1_300_000;
+    start_channel(TRUNCATING_PERIOD, 15, 4000.0);
+    wait_judged(6);
+    for (int n = 1; n < judged.size(); n++) begin
+      if (judged[n].cut && judged[n - 1].cut && judged[n].frame == judged[n - 1].frame + 1)
+        adjacent++;
+    end
+    if (count_judged(15, -1, -1, 1) < 6 || adjacent < 3)
+      fail($sformatf("%0d frames cut at fifteen iterations, %0d pairs of adjacent ones; the run needs 6 and 3",
+                     count_judged(15, -1, -1, 1), adjacent));
+    end_stream();
+    expect_register(REG_DROPPED, 0, "DROPPED");
+    expect_totals(0);
+  endtask
+
+  // A frame held for 1.5 periods: the cut codeword whose decode ends meanwhile leaves as a placeholder with bit 12
+  // at 0, right after the held frame, and the cut codewords before and after it are flagged.
+  task automatic run_cut_dropped();
+    logic [31:0] dropped;
+    longint      held;
+    watchdog_cycles = 1_500_000;
+    start_channel(TRUNCATING_PERIOD, 15, 4000.0);
+    wait_judged(2);
+    hold_next_frame(longint'(1.5 * TRUNCATING_PERIOD), held);
+    wait (frames_seen > held + 1);
+    if (!frame_users[held + 1][13])
+      fail($sformatf("frame %0d after the held frame %0d is not a placeholder", held + 1, held));
+    wait_judged(judged.size() + 2);
+    end_stream();
+    read_register(REG_DROPPED, dropped);
+    if (dropped == 0)
+      fail("no codeword was dropped behind the held frame");
+    expect_totals(longint'(dropped));
+  endtask
+
+  // At 56,001 cycles a codeword seven iterations fit and eight do not: six and seven decode in full with bit 12 at
+  // 0, and eight are cut after seven and flagged.
+  task automatic run_full_decode();
+    watchdog_cycles = 1_500_000;
+    start_channel(TRUNCATING_PERIOD, ITERATIONS_DEFAULT, 4000.0);
+    wait_judged(2);
+    write_iterations_after_judged(7, 20000);
+    wait_due(7, count_due(7) + 2);
+    write_iterations_after_judged(8, 20000);
+    wait_due(8, 2);
+    write_iterations_after_judged(7, 20000);
+    wait_due(7, count_due(7) + 1);
+    end_stream();
+    if (count_judged(6, 6, -1, 0) < 1 || count_judged(7, 7, -1, 0) < 3 || count_judged(8, 7, -1, 1) < 2)
+      fail($sformatf("%0d codewords decoded in full at six, %0d at seven and %0d cut after seven of eight; the run needs 1, 3 and 2",
+                     count_judged(6, 6, -1, 0), count_judged(7, 7, -1, 0), count_judged(8, 7, -1, 1)));
+    expect_register(REG_DROPPED, 0, "DROPPED");
+    expect_totals(0);
+  endtask
+
+  // Full rate, fifteen iterations cut after eight. ITERATIONS is written to 2 during such a decode, which must
+  // still be flagged; then to 15 during a decode at two, which completes and must not be.
+  task automatic run_iterations_write();
+    longint mark;
+    watchdog_cycles = 1_300_000;
+    start_channel(FULL_RATE_PERIOD, 15, 4000.0);
+    wait_judged(1);
+    write_iterations_after_judged(2, 10000);
+    mark = judged.size();
+    wait_judged(mark + 1);
+    write_iterations_after_judged(15, 6000);
+    wait_judged(mark + 3);
+    end_stream();
+    if (count_judged(15, -1, 2, 1) < 1)
+      fail("no frame cut at fifteen iterations was judged after ITERATIONS was written to 2");
+    foreach (judged[n]) begin
+      if (judged[n].due == 15 && judged[n].now == 2 && judged[n].run <= 2)
+        fail($sformatf("frame %0d ran %0d iterations, which does not tell the value at its start from the present one",
+                       judged[n].frame, judged[n].run));
+    end
+    if (count_judged(2, 2, 15, 0) < 1)
+      fail("no frame decoded in full at two iterations was judged after ITERATIONS was written to 15");
+    expect_register(REG_DROPPED, 0, "DROPPED");
+    expect_totals(0);
+  endtask
+
+  // a faded marker with a flywheel limit of 1 sends the tracker back to search, and the codewords with symbols in
+  // the searched period leave as placeholders with bit 12 at 0 between flagged frames
+  task automatic run_sync_loss();
+    longint placeholders_before;
+    longint judged_before;
+    watchdog_cycles = 1_500_000;
+    start_channel(TRUNCATING_PERIOD, 15, 4000.0);
+    fades.push_back('{channel_cycle(FIRST_CHANNEL + 7) - 200, marker_end_cycle(FIRST_CHANNEL + 7) + 200});
+    wait_judged(2);
+    placeholders_before = placeholders_seen;
+    wait (placeholders_seen > placeholders_before);
+    judged_before = judged.size();
+    wait_judged(judged_before + 2);
+    if (judged[judged_before].frame <= judged[judged_before - 1].frame + 1)
+      fail("no placeholder between the decoded frames before and after the faded marker");
+    end_stream();
+    expect_register(REG_DROPPED, 0, "DROPPED");
+    expect_totals(0);
+  endtask
+
+  // A control reset and then a core reset, each while a flagged frame is being sent. The frame stream and its
+  // flags go on through the control reset. After the core reset the settings are written again, and the frames
+  // from sequence number 0 on are judged as before.
+  task automatic take_reads();
+    @(posedge clk_ctrl);
+    while (read_owned)
+      @(posedge clk_ctrl);
+    read_owned = 1;
+  endtask
+
+  task automatic run_resets();
+    longint frame;
+    watchdog_cycles = 1_700_000;
+    start_channel(TRUNCATING_PERIOD, 15, 4000.0);
+    wait_judged(2);
+
+    wait (frame_open && beat >= 100 && frame_user[12]);
+    frame = frames_seen;
+    take_reads();
+    ctrl_reset(4);
+    wait_cycles(16);
+    read_owned = 0;
+    $display("control reset during frame %0d", frame);
+    wait_judged(judged.size() + 2);
+
+    wait (frame_open && beat >= 100 && frame_user[12]);
+    frame = frames_seen;
+    take_reads();
+    core_reset(4);
+    iterations_log.push_back('{cycle, ITERATIONS_DEFAULT});
+    wait (core_running);
+    wait_cycles(8);
+    read_owned = 0;
+    $display("core reset during frame %0d", frame);
+    if (frames_seen != 0 || judged.size() != 0)
+      fail("the frame count did not start again at the core reset");
+    set_channel(TRUNCATING_PERIOD, 15);
+    wait_judged(3);
+    end_stream();
+    if (count_judged(15, -1, -1, 1) < 3)
+      fail("fewer than three cut codewords after the core reset");
+    expect_register(REG_DROPPED, 0, "DROPPED");
+    expect_totals(0);
+  endtask
+
+  // CONFIG after power-on, after a write to it, and after a reset of each domain alone
+  task automatic expect_config(string when);
+    logic [31:0] data;
+    read_register(REG_CONFIG, data);
+    $display("CONFIG 0x%08h %s", data, when);
+    if (data != CONFIG_VALUE)
+      fail($sformatf("CONFIG reads 0x%08h %s (identifier 0x%04h, REVISION %0d, ENGINES %0d), expected 0x%08h", data,
+                     when, data[31:16], data[7:4], data[3:0], CONFIG_VALUE));
+  endtask
+
+  task automatic run_config();
+    longint accepted;
+    watchdog_cycles = 20_000;
+    expect_config("after power-on");
+    write_register(REG_CONFIG, 32'hFFFF_FFFF, accepted);
+    expect_config("after a write of 0xFFFF_FFFF");
+    write_register(REG_CONFIG, 32'h0000_0000, accepted);
+    expect_config("after a write of 0");
+    @(posedge clk_ctrl);
+    core_reset(4);
+    wait (core_running);
+    wait_cycles(8);
+    expect_config("after a core reset");
+    @(posedge clk_ctrl);
+    ctrl_reset(4);
+    wait_cycles(16);
+    expect_config("after a control reset");
+  endtask
+
+  // Traffic at 40,001 cycles a codeword with CRC errors, in which ITERATIONS moves between values that are cut and
+  // values that fit, a held frame drops cut codewords and a faded marker loses sync. Every frame is judged, and at
+  // the end the frames with bit 12 plus the cut codewords dropped behind the held frame equal TRUNCATED.
+  task automatic run_long();
+    logic [31:0] dropped_before;
+    logic [31:0] dropped_after;
+    logic [31:0] dropped_end;
+    longint      held;
+    longint      placeholders_before;
+    watchdog_cycles = 2_400_000;
+    crc_stream = 1;
+    load_stream();
+    start_channel(TRAFFIC_PERIOD, 15, 2000.0);
+
+    wait_judged(3);
+    write_iterations_after_judged(4, 10000);
+    wait_due(4, 3);
+    write_iterations_after_judged(5, 10000);
+    wait_due(5, 3);
+    write_iterations_after_judged(15, 10000);
+    wait_due(15, count_due(15) + 2);
+
+    // drops at fifteen iterations, which never fit a period here
+    read_register(REG_DROPPED, dropped_before);
+    hold_next_frame(longint'(1.6 * TRAFFIC_PERIOD), held);
+    wait_judged(judged.size() + 2);
+    read_register(REG_DROPPED, dropped_after);
+    if (dropped_after == dropped_before)
+      fail("no codeword was dropped behind the held frame");
+
+    write_iterations_after_judged(6, 10000);
+    fades.push_back('{channel_cycle(current_channel() + 2) - 200, marker_end_cycle(current_channel() + 2) + 200});
+    placeholders_before = placeholders_seen;
+    wait (placeholders_seen > placeholders_before);
+    wait_judged(judged.size() + 3);
+    end_stream();
+
+    read_register(REG_DROPPED, dropped_end);
+    if (dropped_end != dropped_after)
+      fail($sformatf("DROPPED reads %0d at the end, %0d after the held frame", dropped_end, dropped_after));
+    $display("%0d frames, %0d decoded, %0d with crc_error, %0d placeholders; %0d cut and %0d decoded in full",
+             frames_seen, decoded_seen, crc_seen, placeholders_seen, count_judged(-1, -1, -1, 1),
+             count_judged(-1, -1, -1, 0));
+    if (count_judged(-1, -1, -1, 1) == 0 || count_judged(-1, -1, -1, 0) == 0)
+      fail("the run needs frames both cut and decoded in full");
+    expect_totals(longint'(dropped_end - dropped_before));
+  endtask
+
+  // test selection
+  initial begin : main
+    string test;
+    int    seed;
+    if (!$value$plusargs("test=%s", test))
+      test = "cut_sent";
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    stimulus_state = longint'(seed);
+    load_stream();
+    $display("test %s, seed %0d", test, seed);
+    $assertoff;
+    power_on();
+    $asserton;
+    fork
+      judge_frames();
+    join_none
+    case (test)
+      "cut_sent": run_cut_sent();
+      "cut_dropped": run_cut_dropped();
+      "full_decode": run_full_decode();
+      "iterations_write": run_iterations_write();
+      "sync_loss": run_sync_loss();
+      "config": run_config();
+      "resets": run_resets();
+      "long": run_long();
+      default: fail($sformatf("no test named %s", test));
+    endcase
+    if (!finished) begin
+      finished = 1;
+      $display("cycles %0d, frames %0d, decoded %0d, with bit 12 %0d", cycle, frames_seen, decoded_seen, flagged_seen);
+      $display("BENCH PASS");
+      $finish;
+    end
+  end
+
+endmodule
