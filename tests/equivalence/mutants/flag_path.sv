// the decoder's controller and the frame reassembler as the channel joins them, every other input free
module flag_path
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        cnt_clear,

  input  logic [3:0]  cfg_iterations,
  input  logic [7:0]  cfg_slot_weight,

  input  logic        cw_done,
  input  logic        cw_done_half,
  input  logic        cw_done_placeholder,
  input  logic [12:0] cw_symbols_due,
  output logic        cw_release,
  output logic        cw_release_half,

  output logic        pass_start,
  output logic        pass_inner,
  output logic        pass_first,
  output logic        pass_decisions,
  input  logic        pass_done,
  output logic [7:0]  weight,
  output logic        half,

  output logic        tok_valid,
  output logic        tok_placeholder,
  output logic        dec_release,
  output logic        dec_rd_req,
  output logic [7:0]  dec_rd_addr,
  input  logic        dec_rd_gnt,
  input  logic        dec_rd_data_valid,
  input  logic [31:0] dec_rd_data,

  output logic [31:0] frm_tdata,
  output logic [15:0] frm_tuser,
  output logic        frm_tlast,
  output logic        frm_tvalid,
  input  logic        frm_tready,

  output logic        busy,
  output logic        stalled,
  output logic [31:0] cnt_decoded,
  output logic [31:0] cnt_truncations,
  output logic [31:0] cnt_dropped,
  output logic [31:0] decode_cycles_last,
  output logic [31:0] decode_cycles_max,
  output logic [31:0] cnt_frames,
  output logic [31:0] cnt_crc_errors,
  output logic [31:0] cnt_placeholders
);

  logic dec_truncated;

  decoder_ctrl u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cnt_clear           (cnt_clear),
    .cfg_iterations      (cfg_iterations),
    .cfg_slot_weight     (cfg_slot_weight),
    .cw_done             (cw_done),
    .cw_done_half        (cw_done_half),
    .cw_done_placeholder (cw_done_placeholder),
    .cw_symbols_due      (cw_symbols_due),
    .cw_release          (cw_release),
    .cw_release_half     (cw_release_half),
    .tok_valid           (tok_valid),
    .tok_placeholder     (tok_placeholder),
    .decisions_truncated (dec_truncated),
    .dec_release         (dec_release),
    .pass_start          (pass_start),
    .pass_inner          (pass_inner),
    .pass_first          (pass_first),
    .pass_decisions      (pass_decisions),
    .pass_done           (pass_done),
    .weight              (weight),
    .half                (half),
    .busy                (busy),
    .cnt_decoded         (cnt_decoded),
    .cnt_truncations     (cnt_truncations),
    .cnt_dropped         (cnt_dropped),
    .decode_cycles_last  (decode_cycles_last),
    .decode_cycles_max   (decode_cycles_max)
  );

  frame_reassembler u_frames (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .cnt_clear         (cnt_clear),
    .tok_valid         (tok_valid),
    .tok_placeholder   (tok_placeholder),
    .dec_truncated     (dec_truncated),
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

endmodule
