module outer_reset
  import scppm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_core_n,
  input  logic                    test_en,

  input  logic                    load,
  input  logic [7:0][1:0][7:0]    load_apriori,

  input  logic                    step,
  input  logic [3:0]              position,
  input  logic                    parity,
  input  logic                    acquire_on,
  input  logic                    alpha_on,
  input  logic                    beta_on,
  input  logic                    acquire_first,
  input  logic                    acquire_last,
  input  logic                    alpha_first,
  input  logic                    alpha_capture,
  input  logic                    beta_first,
  input  logic                    beta_last,
  input  logic                    beta_capture,

  input  logic [3:0][13:0]        alpha_init,
  input  logic [3:0][13:0]        beta_init,
  output logic [3:0][13:0]        alpha_end,
  output logic [3:0][13:0]        beta_start,

  output logic [7:0][1:0][7:0]    store_extrinsic,

  output logic [15:0]             decision_bits
);

  // the engine's reset comes from the core's reset synchronizer, as in the block, so it changes only on a clock
  // edge and every assertion spans an edge
  logic rst_n;

  reset_sync #(
    .DELAY_STAGES (2)
  ) u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .request_n (),
    .rst_out_n (rst_n)
  );

  siso_outer u_outer (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .load            (load),
    .load_apriori    (load_apriori),
    .step            (step),
    .position        (position),
    .parity          (parity),
    .acquire_on      (acquire_on),
    .alpha_on        (alpha_on),
    .beta_on         (beta_on),
    .acquire_first   (acquire_first),
    .acquire_last    (acquire_last),
    .alpha_first     (alpha_first),
    .alpha_capture   (alpha_capture),
    .beta_first      (beta_first),
    .beta_last       (beta_last),
    .beta_capture    (beta_capture),
    .alpha_init      (alpha_init),
    .beta_init       (beta_init),
    .alpha_end       (alpha_end),
    .beta_start      (beta_start),
    .store_extrinsic (store_extrinsic),
    .decision_bits   (decision_bits)
  );

endmodule
