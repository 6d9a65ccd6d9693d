diff --git a/rtl/chan_deinterleaver.sv b/rtl/chan_deinterleaver.sv
index 2858986..0cf6fcb 100644
--- a/rtl/chan_deinterleaver.sv
+++ b/rtl/chan_deinterleaver.sv
@@ -4,6 +4,7 @@ module chan_deinterleaver
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_en,
+  input  logic        cnt_clear,
 
   input  logic        per_start,
   input  logic        per_odd,
@@ -439,7 +440,7 @@ module chan_deinterleaver
 
   clock_gate u_count_gate (
     .clk       (clk),
-    .enable    (overrun | ~rst_n),
+    .enable    (overrun | cnt_clear | ~rst_n),
     .test_en   (test_en),
     .gated_clk (count_clk)
   );
@@ -448,7 +449,7 @@ module chan_deinterleaver
     if (!rst_n) begin
       cnt_overruns <= '0;
     end else begin
-      cnt_overruns <= cnt_overruns + 32'd1;
+      cnt_overruns <= cnt_clear ? 32'(overrun) : cnt_overruns + 32'd1;
     end
   end
 
diff --git a/rtl/core_regs.sv b/rtl/core_regs.sv
index 7278ddc..12feabd 100644
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -19,6 +19,7 @@ module core_regs
   output logic [4:0]  cfg_marker_threshold,
   output logic [3:0]  cfg_flywheel_limit,
   output logic        cfg_restart,
+  output logic        cfg_clear,
   output logic [3:0]  cfg_iterations,
   output logic [7:0]  cfg_slot_weight,
 
@@ -74,6 +75,14 @@ module core_regs
 
   assign write = reg_wr_valid & ~write_seen;
 
+  // CLEAR acts in the write's first core cycle itself, with no register, so that a read accepted in the write's
+  // control cycle, whose data is taken at the end of that core cycle, sees every event before the clearing cycle
+  // and no event falls between the two (chapter "Interface", "Counter clear")
+  // (the net is kept through synthesis, so that the ECO finds it by name)
+  (* keep *) logic clear_pulse;
+  assign clear_pulse = write & (reg_wr_addr == CONTROL_ADDR) & reg_wr_strb[0] & reg_wr_data[1];
+  assign cfg_clear = clear_pulse;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       core_ready <= 1'b0;
diff --git a/rtl/decoder.sv b/rtl/decoder.sv
index 25eecc1..3de37f0 100644
--- a/rtl/decoder.sv
+++ b/rtl/decoder.sv
@@ -4,6 +4,7 @@ module decoder
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic                  test_en,
+  input  logic                  cnt_clear,
 
   input  logic [3:0]            cfg_iterations,
   input  logic [7:0]            cfg_slot_weight,
@@ -57,6 +58,7 @@ module decoder
   decoder_ctrl u_ctrl (
     .clk                 (clk),
     .rst_n               (rst_n),
+    .cnt_clear           (cnt_clear),
     .cfg_iterations      (cfg_iterations),
     .cfg_slot_weight     (cfg_slot_weight),
     .cw_done             (cw_done),
diff --git a/rtl/decoder_ctrl.sv b/rtl/decoder_ctrl.sv
index c2582fa..50b6279 100644
--- a/rtl/decoder_ctrl.sv
+++ b/rtl/decoder_ctrl.sv
@@ -3,6 +3,7 @@ module decoder_ctrl
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        cnt_clear,
 
   input  logic [3:0]  cfg_iterations,
   input  logic [7:0]  cfg_slot_weight,
@@ -132,6 +133,8 @@ module decoder_ctrl
   logic [31:0] cycles;
 
   logic lost_token;
+  logic finish;
+  logic truncate;
 
   assign pop = tok_valid && !lost_token;
   assign lost_pop = tok_valid && lost_token;
@@ -210,7 +213,7 @@ module decoder_ctrl
               pass_decisions <= !decisions_held;
               cw_release <= 1'b1;
               cw_release_half <= half;
-              if (iteration != iterations)
+              if (truncate)
                 cnt_truncations <= cnt_truncations + 32'd1;
             end
             state <= OUTER;
@@ -240,14 +243,21 @@ module decoder_ctrl
 
         default: state <= IDLE;
       endcase
+
+      // a clear keeps the event of its own cycle
+      if (cnt_clear) begin
+        cnt_truncations <= 32'(truncate);
+        decode_cycles_last <= finish ? cycles : '0;
+        decode_cycles_max <= finish ? cycles : '0;
+      end
     end
   end
 
   // a lost codeword counts as decoded and dropped, so DROPPED stays a part of DECODED
-  logic finish;
   logic lost_counted;
 
   assign finish = state == OUTER && pass_done && final_pass;
+  assign truncate = state == INNER && pass_done && iteration != iterations && !time_left;
   assign lost_counted = lost_now && !cw_done_placeholder;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -255,8 +265,8 @@ module decoder_ctrl
       cnt_decoded <= '0;
       cnt_dropped <= '0;
     end else begin
-      cnt_decoded <= cnt_decoded + 32'(finish) + 32'(lost_counted);
-      cnt_dropped <= cnt_dropped + 32'(finish && !pass_decisions) + 32'(lost_counted);
+      cnt_decoded <= (cnt_clear ? 32'd0 : cnt_decoded) + 32'(finish) + 32'(lost_counted);
+      cnt_dropped <= (cnt_clear ? 32'd0 : cnt_dropped) + 32'(finish && !pass_decisions) + 32'(lost_counted);
     end
   end
 
diff --git a/rtl/frame_reassembler.sv b/rtl/frame_reassembler.sv
index b301ff8..5d15ba7 100644
--- a/rtl/frame_reassembler.sv
+++ b/rtl/frame_reassembler.sv
@@ -4,6 +4,7 @@ module frame_reassembler
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_en,
+  input  logic        cnt_clear,
 
   input  logic        tok_valid,
   input  logic        tok_placeholder,
@@ -295,21 +296,21 @@ module frame_reassembler
 
   clock_gate u_frames_gate (
     .clk       (clk),
-    .enable    (last_transfer | ~rst_n),
+    .enable    (last_transfer | cnt_clear | ~rst_n),
     .test_en   (test_en),
     .gated_clk (frames_clk)
   );
 
   clock_gate u_errors_gate (
     .clk       (clk),
-    .enable    ((last_transfer & frm_tuser[14]) | ~rst_n),
+    .enable    ((last_transfer & frm_tuser[14]) | cnt_clear | ~rst_n),
     .test_en   (test_en),
     .gated_clk (errors_clk)
   );
 
   clock_gate u_fillers_gate (
     .clk       (clk),
-    .enable    ((last_transfer & frm_tuser[13]) | ~rst_n),
+    .enable    ((last_transfer & frm_tuser[13]) | cnt_clear | ~rst_n),
     .test_en   (test_en),
     .gated_clk (fillers_clk)
   );
@@ -318,7 +319,7 @@ module frame_reassembler
     if (!rst_n) begin
       cnt_frames <= '0;
     end else begin
-      cnt_frames <= cnt_frames + 32'd1;
+      cnt_frames <= cnt_clear ? 32'(last_transfer) : cnt_frames + 32'd1;
     end
   end
 
@@ -326,7 +327,7 @@ module frame_reassembler
     if (!rst_n) begin
       cnt_crc_errors <= '0;
     end else begin
-      cnt_crc_errors <= cnt_crc_errors + 32'd1;
+      cnt_crc_errors <= cnt_clear ? 32'(last_transfer & frm_tuser[14]) : cnt_crc_errors + 32'd1;
     end
   end
 
@@ -334,7 +335,7 @@ module frame_reassembler
     if (!rst_n) begin
       cnt_placeholders <= '0;
     end else begin
-      cnt_placeholders <= cnt_placeholders + 32'd1;
+      cnt_placeholders <= cnt_clear ? 32'(last_transfer & frm_tuser[13]) : cnt_placeholders + 32'd1;
     end
   end
 
diff --git a/rtl/scppm_channel.sv b/rtl/scppm_channel.sv
index 8a36c6d..979b770 100644
--- a/rtl/scppm_channel.sv
+++ b/rtl/scppm_channel.sv
@@ -73,6 +73,7 @@ module scppm_channel
   logic [4:0]  cfg_marker_threshold;
   logic [3:0]  cfg_flywheel_limit;
   logic        cfg_restart;
+  logic        cfg_clear;
   logic [3:0]  cfg_iterations;
   logic [7:0]  cfg_slot_weight;
 
@@ -155,6 +156,7 @@ module scppm_channel
     .cfg_marker_threshold (cfg_marker_threshold),
     .cfg_flywheel_limit   (cfg_flywheel_limit),
     .cfg_restart          (cfg_restart),
+    .cfg_clear            (cfg_clear),
     .per_start            (per_start),
     .per_odd              (per_odd),
     .per_search           (per_search),
@@ -173,6 +175,7 @@ module scppm_channel
     .clk                 (clk_core),
     .rst_n               (core_rst_n),
     .test_en             (scan_en),
+    .cnt_clear           (cfg_clear),
     .per_start           (per_start),
     .per_odd             (per_odd),
     .per_search          (per_search),
@@ -209,6 +212,7 @@ module scppm_channel
     .clk                 (clk_core),
     .rst_n               (core_rst_n),
     .test_en             (scan_en),
+    .cnt_clear           (cfg_clear),
     .cfg_iterations      (cfg_iterations),
     .cfg_slot_weight     (cfg_slot_weight),
     .cw_done             (cw_done),
@@ -241,6 +245,7 @@ module scppm_channel
     .clk               (clk_core),
     .rst_n             (core_rst_n),
     .test_en           (scan_en),
+    .cnt_clear         (cfg_clear),
     .tok_valid         (tok_valid),
     .tok_placeholder   (tok_placeholder),
     .dec_rd_req        (dec_rd_req),
@@ -277,6 +282,7 @@ module scppm_channel
     .cfg_marker_threshold (cfg_marker_threshold),
     .cfg_flywheel_limit   (cfg_flywheel_limit),
     .cfg_restart          (cfg_restart),
+    .cfg_clear            (cfg_clear),
     .cfg_iterations       (cfg_iterations),
     .cfg_slot_weight      (cfg_slot_weight),
     .trk_state            (trk_state),
diff --git a/rtl/slot_tracker.sv b/rtl/slot_tracker.sv
index fce6b0a..eabec3f 100644
--- a/rtl/slot_tracker.sv
+++ b/rtl/slot_tracker.sv
@@ -14,6 +14,7 @@ module slot_tracker
   input  logic [4:0]  cfg_marker_threshold,
   input  logic [3:0]  cfg_flywheel_limit,
   input  logic        cfg_restart,
+  input  logic        cfg_clear,
 
   output logic        per_start,
   output logic        per_odd,
@@ -265,6 +266,7 @@ module slot_tracker
     .rst_n     (rst_n),
     .test_en   (test_en),
     .increment (2'(tag_taken[0]) + 2'(tag_taken[1])),
+    .clear     (cfg_clear),
     .count     (cnt_tags)
   );
 
@@ -273,6 +275,7 @@ module slot_tracker
     .rst_n     (rst_n),
     .test_en   (test_en),
     .increment ({1'b0, marker_found}),
+    .clear     (cfg_clear),
     .count     (cnt_markers_found)
   );
 
@@ -281,6 +284,7 @@ module slot_tracker
     .rst_n     (rst_n),
     .test_en   (test_en),
     .increment ({1'b0, marker_missed}),
+    .clear     (cfg_clear),
     .count     (cnt_markers_missed)
   );
 
@@ -289,6 +293,7 @@ module slot_tracker
     .rst_n     (rst_n),
     .test_en   (test_en),
     .increment ({1'b0, lock_lost}),
+    .clear     (cfg_clear),
     .count     (cnt_lock_losses)
   );
 
@@ -297,6 +302,7 @@ module slot_tracker
     .rst_n     (rst_n),
     .test_en   (test_en),
     .increment ({1'b0, per_start}),
+    .clear     (cfg_clear),
     .count     (cnt_periods)
   );
 
diff --git a/rtl/tracker_counter.sv b/rtl/tracker_counter.sv
index 606037f..574f57e 100644
--- a/rtl/tracker_counter.sv
+++ b/rtl/tracker_counter.sv
@@ -3,6 +3,7 @@ module tracker_counter (
   input  logic        rst_n,
   input  logic        test_en,
   input  logic [1:0]  increment,
+  input  logic        clear,
   output logic [31:0] count
 );
 
@@ -10,7 +11,7 @@ module tracker_counter (
 
   clock_gate u_gate (
     .clk       (clk),
-    .enable    (increment != 2'd0),
+    .enable    (increment != 2'd0 || clear),
     .test_en   (test_en),
     .gated_clk (count_clk)
   );
@@ -19,7 +20,7 @@ module tracker_counter (
     if (!rst_n) begin
       count <= '0;
     end else begin
-      count <= count + 32'(increment);
+      count <= (clear ? 32'd0 : count) + 32'(increment);
     end
   end
 
