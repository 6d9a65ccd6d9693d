module scppm_channel
  import scppm_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_ctrl,
  input  logic        rst_core_n,
  input  logic        rst_ctrl_n,

  input  logic [63:0] tag_time,
  input  logic [1:0]  tag_valid,

  output logic [31:0] frm_tdata,
  output logic [15:0] frm_tuser,
  output logic        frm_tlast,
  output logic        frm_tvalid,
  input  logic        frm_tready,

  input  logic [7:0]  axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [7:0]  axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic core_request_n;
  logic ctrl_rst_n;

  // the core reset lags its request by two cycles, so that the register port stops taking writes before it acts
  reset_sync #(
    .DELAY_STAGES (2)
  ) u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .request_n (core_request_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ctrl_reset (
    .clk       (clk_ctrl),
    .rst_in_n  (rst_ctrl_n),
    .scan_mode (scan_mode),
    .request_n (),
    .rst_out_n (ctrl_rst_n)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // settings and status
  logic [27:0] cfg_slot_width;
  logic [4:0]  cfg_phase_shift;
  logic [4:0]  cfg_rate_shift;
  logic [4:0]  cfg_marker_threshold;
  logic [3:0]  cfg_flywheel_limit;
  logic        cfg_restart;
  logic [3:0]  cfg_iterations;
  logic [7:0]  cfg_slot_weight;

  logic [1:0]  trk_state;
  logic [27:0] trk_slot_width;
  logic [31:0] cnt_tags;
  logic [31:0] cnt_markers_found;
  logic [31:0] cnt_markers_missed;
  logic [31:0] cnt_lock_losses;
  logic [31:0] cnt_periods;
  logic [31:0] cnt_overruns;
  logic [31:0] cnt_decoded;
  logic [31:0] cnt_truncations;
  logic [31:0] cnt_dropped;
  logic [31:0] decode_cycles_last;
  logic [31:0] decode_cycles_max;
  logic        decoder_busy;
  logic [31:0] cnt_frames;
  logic [31:0] cnt_crc_errors;
  logic [31:0] cnt_placeholders;
  logic        frame_stalled;

  // slot tracker to deinterleaver
  logic        per_start;
  logic        per_odd;
  logic        per_search;
  logic        sym_valid;
  logic [15:0] sym_flags;

  // deinterleaver to codeword buffer and decoder
  logic        cbw_valid;
  logic        cbw_half;
  logic [11:0] cbw_index;
  logic [15:0] cbw_flags;
  logic        cw_done;
  logic        cw_done_half;
  logic        cw_done_placeholder;
  logic        cw_release;
  logic        cw_release_half;
  logic [12:0] cw_symbols_due;

  // decoder to codeword buffer
  logic                   cbr_valid;
  logic                   cbr_half;
  logic [11:0]            cbr_index;
  logic [ENGINES*16-1:0]  cbr_flags;

  // decoder to frame reassembler
  logic        tok_valid;
  logic        tok_placeholder;
  logic        dec_rd_req;
  logic [7:0]  dec_rd_addr;
  logic        dec_rd_gnt;
  logic        dec_rd_data_valid;
  logic [31:0] dec_rd_data;
  logic        dec_release;

  // register interface between the clocks
  logic        core_ready;
  logic        settings_ready;
  logic        reg_wr_valid;
  logic [5:0]  reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic [3:0]  reg_wr_strb;
  logic [5:0]  reg_rd_addr;
  logic [31:0] reg_rd_data;

  // writes are held once the core's reset is requested
  assign core_ready = core_request_n;

  slot_tracker u_slot_tracker (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_en              (scan_en),
    .tag_time             (tag_time),
    .tag_valid            (tag_valid),
    .cfg_slot_width       (cfg_slot_width),
    .cfg_phase_shift      (cfg_phase_shift),
    .cfg_rate_shift       (cfg_rate_shift),
    .cfg_marker_threshold (cfg_marker_threshold),
    .cfg_flywheel_limit   (cfg_flywheel_limit),
    .cfg_restart          (cfg_restart),
    .per_start            (per_start),
    .per_odd              (per_odd),
    .per_search           (per_search),
    .sym_valid            (sym_valid),
    .sym_flags            (sym_flags),
    .trk_state            (trk_state),
    .trk_slot_width       (trk_slot_width),
    .cnt_tags             (cnt_tags),
    .cnt_markers_found    (cnt_markers_found),
    .cnt_markers_missed   (cnt_markers_missed),
    .cnt_lock_losses      (cnt_lock_losses),
    .cnt_periods          (cnt_periods)
  );

  chan_deinterleaver u_deinterleaver (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_en             (scan_en),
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

  cw_buffer u_cw_buffer (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_en   (scan_en),
    .cbw_valid (cbw_valid),
    .cbw_half  (cbw_half),
    .cbw_index (cbw_index),
    .cbw_flags (cbw_flags),
    .cbr_valid (cbr_valid),
    .cbr_half  (cbr_half),
    .cbr_index (cbr_index),
    .cbr_flags (cbr_flags)
  );

  decoder u_decoder (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_en             (scan_en),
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
    .busy                (decoder_busy),
    .cnt_decoded         (cnt_decoded),
    .cnt_truncations     (cnt_truncations),
    .cnt_dropped         (cnt_dropped),
    .decode_cycles_last  (decode_cycles_last),
    .decode_cycles_max   (decode_cycles_max)
  );

  frame_reassembler u_frame_reassembler (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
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
    .stalled           (frame_stalled),
    .cnt_frames        (cnt_frames),
    .cnt_crc_errors    (cnt_crc_errors),
    .cnt_placeholders  (cnt_placeholders)
  );

  core_regs u_core_regs (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_en              (scan_en),
    .core_ready           (settings_ready),
    .reg_wr_valid         (reg_wr_valid),
    .reg_wr_addr          (reg_wr_addr),
    .reg_wr_data          (reg_wr_data),
    .reg_wr_strb          (reg_wr_strb),
    .reg_rd_addr          (reg_rd_addr),
    .reg_rd_data          (reg_rd_data),
    .cfg_slot_width       (cfg_slot_width),
    .cfg_phase_shift      (cfg_phase_shift),
    .cfg_rate_shift       (cfg_rate_shift),
    .cfg_marker_threshold (cfg_marker_threshold),
    .cfg_flywheel_limit   (cfg_flywheel_limit),
    .cfg_restart          (cfg_restart),
    .cfg_iterations       (cfg_iterations),
    .cfg_slot_weight      (cfg_slot_weight),
    .trk_state            (trk_state),
    .trk_slot_width       (trk_slot_width),
    .decoder_busy         (decoder_busy),
    .frame_stalled        (frame_stalled),
    .cnt_tags             (cnt_tags),
    .cnt_markers_found    (cnt_markers_found),
    .cnt_markers_missed   (cnt_markers_missed),
    .cnt_lock_losses      (cnt_lock_losses),
    .cnt_periods          (cnt_periods),
    .cnt_overruns         (cnt_overruns),
    .cnt_decoded          (cnt_decoded),
    .cnt_truncations      (cnt_truncations),
    .cnt_dropped          (cnt_dropped),
    .decode_cycles_last   (decode_cycles_last),
    .decode_cycles_max    (decode_cycles_max),
    .cnt_frames           (cnt_frames),
    .cnt_crc_errors       (cnt_crc_errors),
    .cnt_placeholders     (cnt_placeholders)
  );

  axil_regs u_axil_regs (
    .clk          (clk_ctrl),
    .rst_n        (ctrl_rst_n),
    .core_ready   (core_ready),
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
    .reg_wr_valid (reg_wr_valid),
    .reg_wr_addr  (reg_wr_addr),
    .reg_wr_data  (reg_wr_data),
    .reg_wr_strb  (reg_wr_strb),
    .reg_rd_addr  (reg_rd_addr),
    .reg_rd_data  (reg_rd_data)
  );

endmodule
