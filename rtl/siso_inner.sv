module siso_inner
  import scppm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic [7:0]          weight,

  input  logic                symbol_load,
  input  logic [15:0]         symbol_flags,
  input  logic [3:0][7:0]     symbol_apriori,

  input  logic                step,
  input  logic [3:0]          position,
  input  logic                parity,
  input  logic                acquire_on,
  input  logic                alpha_on,
  input  logic                beta_on,
  input  logic                acquire_last,
  input  logic                alpha_first,
  input  logic                alpha_last,
  input  logic                beta_first,
  input  logic                beta_last,

  input  logic [1:0][13:0]    alpha_init,
  input  logic [1:0][13:0]    beta_init,
  output logic [1:0][13:0]    alpha_end,
  output logic [1:0][13:0]    beta_start,

  output logic                extrinsic_valid,
  output logic [3:0][7:0]     extrinsic
);

  localparam int WINDOW = 9;

  function automatic logic [13:0] metric_max(input logic [13:0] x, input logic [13:0] y);
    logic [13:0] difference;
    difference = x - y;
    return difference[13] ? y : x;
  endfunction

  function automatic logic [1:0][13:0] forward(input logic [1:0][13:0] metric,
                                                input logic [1:0][1:0][11:0] branch);
    logic [1:0][13:0] result;
    for (int q = 0; q < 2; q++) begin
      result[q] = metric_max(metric[0] + 14'(signed'(branch[0][q])), metric[1] + 14'(signed'(branch[1][q])));
    end
    return result;
  endfunction

  function automatic logic [1:0][13:0] backward(input logic [1:0][13:0] metric,
                                                 input logic [1:0][1:0][11:0] branch);
    logic [1:0][13:0] result;
    for (int p = 0; p < 2; p++) begin
      result[p] = metric_max(metric[0] + 14'(signed'(branch[p][0])), metric[1] + 14'(signed'(branch[p][1])));
    end
    return result;
  endfunction

  // arriving symbol
  logic [15:0]     symbol_flags_q;
  logic [3:0][7:0] symbol_apriori_q;

  gated_register #(.WIDTH(48)) u_symbol (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (symbol_load),
    .data    ({symbol_flags, symbol_apriori}),
    .value   ({symbol_flags_q, symbol_apriori_q})
  );

  // two windows of flags and a-priori values in two stacks: the arriving window pushes out the alpha window,
  // which pushes out the beta window; each stack alternates direction from window to window, so a step
  // reads an entry in the cycle it is rewritten
  logic [3:0]  stack_row;
  logic [47:0] alpha_read;
  logic [47:0] beta_read;

  assign stack_row = parity ? position : 4'(WINDOW - 1) - position;

  gated_row_file #(.ROWS(WINDOW), .WIDTH(48)) u_alpha_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .write      (step),
    .write_row  (stack_row),
    .write_data ({symbol_flags_q, symbol_apriori_q}),
    .read_row   (stack_row),
    .read_data  (alpha_read)
  );

  gated_row_file #(.ROWS(WINDOW), .WIDTH(48)) u_beta_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .write      (step),
    .write_row  (stack_row),
    .write_data (alpha_read),
    .read_row   (stack_row),
    .read_data  (beta_read)
  );

  logic [47:0] alpha_symbol;
  logic [47:0] beta_symbol;

  gated_register #(.WIDTH(96)) u_step_symbols (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (step),
    .data    ({alpha_read, beta_read}),
    .value   ({alpha_symbol, beta_symbol})
  );

  // branch metrics: one unit alternates between the acquisition and alpha recursions
  logic [15:0]                common_flags;
  logic [3:0][7:0]            common_apriori;
  logic [1:0][1:0][11:0]      common_branch;
  logic [15:0][10:0]          beta_gamma;
  logic [1:0][1:0][10:0]      beta_best;
  logic [1:0][1:0][11:0]      beta_branch;

  assign common_flags = step ? symbol_flags_q : alpha_symbol[47:32];
  assign common_apriori = step ? symbol_apriori_q : alpha_symbol[31:0];

  inner_branch_metric u_common_metric (
    .clk     (clk),
    .rst_n   (rst_n),
    .flags   (common_flags),
    .apriori (common_apriori),
    .weight  (weight),
    .gamma   (),
    .best    (),
    .branch  (common_branch)
  );

  inner_branch_metric u_beta_metric (
    .clk     (clk),
    .rst_n   (rst_n),
    .flags   (beta_symbol[47:32]),
    .apriori (beta_symbol[31:0]),
    .weight  (weight),
    .gamma   (beta_gamma),
    .best    (beta_best),
    .branch  (beta_branch)
  );

  // step controls, delayed to the recursions
  localparam int CONTROL_DELAY = 5;
  typedef struct packed {
    logic       valid;
    logic [3:0] position;
    logic       parity;
    logic       acquire_on;
    logic       alpha_on;
    logic       beta_on;
    logic       acquire_last;
    logic       alpha_first;
    logic       alpha_last;
    logic       beta_first;
    logic       beta_last;
  } control_t;

  control_t control [CONTROL_DELAY + 1];

  assign control[0] = '{valid: step, position: position, parity: parity, acquire_on: acquire_on,
                        alpha_on: alpha_on, beta_on: beta_on, acquire_last: acquire_last,
                        alpha_first: alpha_first, alpha_last: alpha_last, beta_first: beta_first,
                        beta_last: beta_last};

  for (genvar i = 1; i <= CONTROL_DELAY; i++) begin : g_control
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        control[i] <= '0;
      else
        control[i] <= control[i - 1];
    end
  end

  // acquisition: backward over the arriving window, from uniform metrics
  control_t acquire_control;
  logic [1:0][13:0] acquire_metric;
  logic [1:0][13:0] acquire_in;
  logic [1:0][13:0] acquire_next;
  logic [1:0][13:0] acquire_result;
  logic             acquire_step;

  assign acquire_control = control[4];
  assign acquire_step = acquire_control.valid && acquire_control.acquire_on;
  assign acquire_in = (acquire_control.position != 4'd0) ? acquire_metric :
                      acquire_control.acquire_last ? beta_init : '0;
  assign acquire_next = backward(acquire_in, common_branch);

  gated_register #(.WIDTH(28)) u_acquire_state (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (acquire_step),
    .data    (acquire_next),
    .value   (acquire_metric)
  );

  gated_register #(.WIDTH(28)) u_acquire_result (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (acquire_step && acquire_control.position == 4'(WINDOW - 1)),
    .data    (acquire_next),
    .value   (acquire_result)
  );

  // alpha: forward over the previous window, kept for the beta recursion
  control_t recursion_control;
  logic [1:0][13:0] alpha_metric;
  logic [1:0][13:0] alpha_in;
  logic [1:0][13:0] alpha_next;
  logic             alpha_step;
  logic [3:0]       alpha_address;
  logic [11:0]      alpha_difference;
  logic [11:0]      stored_difference;
  logic [1:0][13:0] alpha_stored;

  assign recursion_control = control[5];
  assign alpha_step = recursion_control.valid && recursion_control.alpha_on;
  assign alpha_in = (recursion_control.alpha_first && recursion_control.position == 4'd0) ? alpha_init :
                    alpha_metric;
  assign alpha_next = forward(alpha_in, common_branch);

  // the extrinsic values depend on alpha only through alpha1 - alpha0, which stays within +/-1,271, so the
  // stack keeps that difference in 12 bits and the extrinsic unit sees alpha0 = 0
  assign alpha_difference = 12'(alpha_in[1] - alpha_in[0]);
  assign alpha_stored = {14'(signed'(stored_difference)), 14'd0};

  // windows alternate the stack direction, so each entry is read just before it is rewritten
  assign alpha_address = recursion_control.parity ? recursion_control.position :
                         4'(WINDOW - 1) - recursion_control.position;

  gated_row_file #(.ROWS(WINDOW), .WIDTH(12)) u_alpha_stack (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .write      (alpha_step),
    .write_row  (alpha_address),
    .write_data (alpha_difference),
    .read_row   (alpha_address),
    .read_data  (stored_difference)
  );

  gated_register #(.WIDTH(28)) u_alpha_state (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (alpha_step),
    .data    (alpha_next),
    .value   (alpha_metric)
  );

  gated_register #(.WIDTH(28)) u_alpha_end (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (alpha_step && recursion_control.alpha_last && recursion_control.position == 4'(WINDOW - 1)),
    .data    (alpha_next),
    .value   (alpha_end)
  );

  // beta: backward over the window before, from the acquired metrics
  logic [1:0][13:0] beta_metric;
  logic [1:0][13:0] beta_in;
  logic [1:0][13:0] beta_next;
  logic             beta_step;

  assign beta_step = recursion_control.valid && recursion_control.beta_on;
  assign beta_in = (recursion_control.position != 4'd0) ? beta_metric :
                   recursion_control.beta_last ? beta_init : acquire_result;
  assign beta_next = backward(beta_in, beta_branch);

  gated_register #(.WIDTH(28)) u_beta_state (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (beta_step),
    .data    (beta_next),
    .value   (beta_metric)
  );

  gated_register #(.WIDTH(28)) u_beta_start (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (beta_step && recursion_control.beta_first && recursion_control.position == 4'(WINDOW - 1)),
    .data    (beta_next),
    .value   (beta_start)
  );

  // extrinsic values from alpha, beta and the symbol metrics; the unit takes the values with a0 = 0 in the
  // cycle before the beta step and those with a0 = 1 in the step, so only the second half of the symbol
  // metrics is delayed, and the a-priori values are held for both cycles
  logic [7:0][10:0]  gamma_upper;
  logic [31:0]       apriori_early;
  logic [31:0]       apriori_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma_upper <= '0;
      apriori_early <= '0;
    end else begin
      gamma_upper <= beta_gamma[15:8];
      apriori_early <= beta_symbol[31:0];
    end
  end

  gated_register #(.WIDTH(32)) u_apriori_held (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (control[3].valid),
    .data    (apriori_early),
    .value   (apriori_held)
  );

  inner_extrinsic u_extrinsic (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .phase     (recursion_control.valid),
    .alpha     (alpha_stored),
    .beta      (beta_in),
    .gamma     ({gamma_upper, beta_gamma[7:0]}),
    .best      (beta_best),
    .apriori   (apriori_held),
    .extrinsic (extrinsic)
  );

  logic [5:0] extrinsic_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      extrinsic_pipe <= '0;
    else
      extrinsic_pipe <= {extrinsic_pipe[4:0], beta_step};
  end

  assign extrinsic_valid = extrinsic_pipe[5];

  // the add-compare-select loops close in one cycle: every step after the first of a window
  // starts from the result that the same recursion produced at the step before
  assert property (@(posedge clk) disable iff (!rst_n)
    acquire_step && acquire_control.position != 4'd0 |-> $past(acquire_step, 2) && acquire_in == $past(acquire_next, 2));
  assert property (@(posedge clk) disable iff (!rst_n)
    alpha_step && !(recursion_control.alpha_first && recursion_control.position == 4'd0)
      |-> $past(alpha_step, 2) && alpha_in == $past(alpha_next, 2));
  assert property (@(posedge clk) disable iff (!rst_n)
    alpha_step |-> 14'(signed'(alpha_difference)) == 14'(alpha_in[1] - alpha_in[0]));
  assert property (@(posedge clk) disable iff (!rst_n)
    beta_step && recursion_control.position != 4'd0 |-> $past(beta_step, 2) && beta_in == $past(beta_next, 2));

endmodule
