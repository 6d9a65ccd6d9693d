module register_port
  import scppm_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_ctrl_n,
  input  logic        scan_en,
  input  logic        scan_mode,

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

  output logic [27:0] cfg_slot_width,
  output logic [4:0]  cfg_phase_shift,
  output logic [4:0]  cfg_rate_shift,
  output logic [4:0]  cfg_marker_threshold,
  output logic [3:0]  cfg_flywheel_limit,
  output logic        cfg_restart,
  output logic [3:0]  cfg_iterations,
  output logic [7:0]  cfg_slot_weight,

  input  logic [1:0]  trk_state,
  input  logic [27:0] trk_slot_width,
  input  logic        decoder_busy,
  input  logic        frame_stalled,
  input  logic [31:0] cnt_tags,
  input  logic [31:0] cnt_markers_found,
  input  logic [31:0] cnt_markers_missed,
  input  logic [31:0] cnt_lock_losses,
  input  logic [31:0] cnt_periods,
  input  logic [31:0] cnt_overruns,
  input  logic [31:0] cnt_decoded,
  input  logic [31:0] cnt_truncations,
  input  logic [31:0] cnt_dropped,
  input  logic [31:0] decode_cycles_last,
  input  logic [31:0] decode_cycles_max,
  input  logic [31:0] cnt_frames,
  input  logic [31:0] cnt_crc_errors,
  input  logic [31:0] cnt_placeholders
);

  // clk_ctrl rises on every second clk_core edge, and the phase has no reset, so that both alignments of the
  // two clocks are covered
  logic phase;
  logic clk_ctrl;

  always_ff @(posedge clk_core) begin
    phase <= ~phase;
  end

  clock_gate u_ctrl_clock (
    .clk       (clk_core),
    .enable    (phase),
    .test_en   (1'b0),
    .gated_clk (clk_ctrl)
  );

  // resets
  logic core_rst_n;
  logic core_request_n;
  logic ctrl_rst_n;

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

  // register interface between the clocks
  logic        settings_ready;
  logic        reg_wr_valid;
  logic [5:0]  reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic [3:0]  reg_wr_strb;
  logic [5:0]  reg_rd_addr;
  logic [31:0] reg_rd_data;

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
    .core_ready   (core_request_n),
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
