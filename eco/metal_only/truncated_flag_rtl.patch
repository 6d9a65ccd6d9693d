--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -173,7 +173,7 @@
 
   always_comb begin
     case (reg_rd_addr)
-      CONFIG_ADDR:         read_value = {DEVICE_ID, 16'(ENGINES)};
+      CONFIG_ADDR:         read_value = {DEVICE_ID, 8'd0, REVISION, 4'(ENGINES)};
       SLOT_WIDTH_ADDR:     read_value = {4'd0, cfg_slot_width};
       LOOP_ADDR:           read_value = {19'd0, cfg_rate_shift, 3'd0, cfg_phase_shift};
       MARKER_ADDR:         read_value = {20'd0, cfg_flywheel_limit, 3'd0, cfg_marker_threshold};
--- a/rtl/decoder.sv
+++ b/rtl/decoder.sv
@@ -23,6 +23,7 @@
 
   output logic                  tok_valid,
   output logic                  tok_placeholder,
+  output logic                  dec_truncated,
   input  logic                  dec_rd_req,
   input  logic [7:0]            dec_rd_addr,
   output logic                  dec_rd_gnt,
@@ -69,6 +70,7 @@
     .cw_release_half     (cw_release_half),
     .tok_valid           (tok_valid),
     .tok_placeholder     (tok_placeholder),
+    .decisions_truncated (dec_truncated),
     .dec_release         (dec_release),
     .pass_start          (pass_start),
     .pass_inner          (pass_inner),
--- a/rtl/decoder_ctrl.sv
+++ b/rtl/decoder_ctrl.sv
@@ -17,6 +17,7 @@
 
   output logic        tok_valid,
   output logic        tok_placeholder,
+  output logic        decisions_truncated,
   input  logic        dec_release,
 
   output logic        pass_start,
@@ -156,6 +157,7 @@
       cw_release_half <= 1'b0;
       tok_valid <= 1'b0;
       tok_placeholder <= 1'b0;
+      decisions_truncated <= 1'b0;
       lost_token <= 1'b0;
       busy <= 1'b0;
       cycles <= '0;
@@ -215,6 +217,9 @@
               cw_release_half <= half;
               if (truncate)
                 cnt_truncations <= cnt_truncations + 32'd1;
+              // loaded only with the decisions it describes, so that it holds while their frame waits
+              if (!decisions_held)
+                decisions_truncated <= truncate;
             end
             state <= OUTER;
           end
--- a/rtl/frame_reassembler.sv
+++ b/rtl/frame_reassembler.sv
@@ -8,6 +8,7 @@
 
   input  logic        tok_valid,
   input  logic        tok_placeholder,
+  input  logic        dec_truncated,
 
   output logic        dec_rd_req,
   output logic [7:0]  dec_rd_addr,
@@ -225,7 +226,7 @@
           if (check_data && word == 8'(LAST_WORD)) begin
             state <= SEND;
             word <= '0;
-            frm_tuser <= {crc_failed, crc_failed, 2'b00, sequence_number};
+            frm_tuser <= {crc_failed, crc_failed, 1'b0, dec_truncated, sequence_number};
           end else if (fetch) begin
             word <= word + 8'd1;
           end
--- a/rtl/scppm_channel.sv
+++ b/rtl/scppm_channel.sv
@@ -124,6 +124,7 @@
   // decoder to frame reassembler
   logic        tok_valid;
   logic        tok_placeholder;
+  logic        dec_truncated;
   logic        dec_rd_req;
   logic [7:0]  dec_rd_addr;
   logic        dec_rd_gnt;
@@ -227,6 +228,7 @@
     .cbr_flags           (cbr_flags),
     .tok_valid           (tok_valid),
     .tok_placeholder     (tok_placeholder),
+    .dec_truncated       (dec_truncated),
     .dec_rd_req          (dec_rd_req),
     .dec_rd_addr         (dec_rd_addr),
     .dec_rd_gnt          (dec_rd_gnt),
@@ -248,6 +250,7 @@
     .cnt_clear         (cfg_clear),
     .tok_valid         (tok_valid),
     .tok_placeholder   (tok_placeholder),
+    .dec_truncated     (dec_truncated),
     .dec_rd_req        (dec_rd_req),
     .dec_rd_addr       (dec_rd_addr),
     .dec_rd_gnt        (dec_rd_gnt),
--- a/rtl/scppm_pkg.sv
+++ b/rtl/scppm_pkg.sv
@@ -38,6 +38,7 @@
   localparam logic [3:0] ITERATIONS_RESET = 4'd6;
   localparam logic [7:0] SLOT_WEIGHT_RESET = 8'd24;
   localparam logic [15:0] DEVICE_ID = 16'h5C50;
+  localparam logic [3:0] REVISION = 4'd1;
 
   // marker: one PPM value a symbol; odd codewords use each value plus 8, mod 16
   localparam logic [3:0] MARKER [MARKER_SYMBOLS] = '{
