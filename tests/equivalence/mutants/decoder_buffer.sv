module decoder_buffer
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic [3:0]  cfg_iterations,
  input  logic [7:0]  cfg_slot_weight,

  input  logic        cbw_valid,
  input  logic        cbw_half,
  input  logic [11:0] cbw_index,
  input  logic [15:0] cbw_flags,

  input  logic        cw_done,
  input  logic        cw_done_half,
  input  logic        cw_done_placeholder,
  input  logic [12:0] cw_symbols_due,
  output logic        cw_release,
  output logic        cw_release_half,

  output logic        tok_valid,
  output logic        tok_placeholder,
  input  logic        dec_rd_req,
  input  logic [7:0]  dec_rd_addr,
  output logic        dec_rd_gnt,
  output logic        dec_rd_data_valid,
  output logic [31:0] dec_rd_data,
  input  logic        dec_release,

  output logic        busy,
  output logic [31:0] cnt_decoded,
  output logic [31:0] cnt_truncations,
  output logic [31:0] cnt_dropped,
  output logic [31:0] decode_cycles_last,
  output logic [31:0] decode_cycles_max
);

  logic                  cbr_valid;
  logic                  cbr_half;
  logic [11:0]           cbr_index;
  logic [ENGINES*16-1:0] cbr_flags;

  cw_buffer u_cw_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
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
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_en             (test_en),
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

endmodule
