module siso_inner
  import scppm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          weight,

  input  logic                symbol_load,
  input  logic [15:0]         symbol_flags,
  input  logic [3:0][7:0]     symbol_apriori,

  input  logic                step,
  input  logic [3:0]          position,
  input  logic [1:0]          slot,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_flags_q <= '0;
      symbol_apriori_q <= '0;
    end else if (symbol_load) begin
      symbol_flags_q <= symbol_flags;
      symbol_apriori_q <= symbol_apriori;
    end
  end

  // three windows of flags and a-priori values, indexed by slot and symbol
  logic [47:0] window_store [3 * WINDOW];
  logic [4:0]  write_index;
  logic [4:0]  alpha_index;
  logic [4:0]  beta_index;
  logic [1:0]  alpha_slot;
  logic [1:0]  beta_slot;

  assign alpha_slot = (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  assign beta_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  assign write_index = 5'(slot * WINDOW) + 5'(WINDOW - 1) - 5'(position);
  assign alpha_index = 5'(alpha_slot * WINDOW) + 5'(position);
  assign beta_index = 5'(beta_slot * WINDOW) + 5'(WINDOW - 1) - 5'(position);

  always_ff @(posedge clk) begin
    if (step && acquire_on)
      window_store[write_index] <= {symbol_flags_q, symbol_apriori_q};
  end

  logic [47:0] alpha_symbol;
  logic [47:0] beta_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_symbol <= '0;
      beta_symbol <= '0;
    end else if (step) begin
      alpha_symbol <= window_store[alpha_index];
      beta_symbol <= window_store[beta_index];
    end
  end

  // branch metrics: one unit alternates between the acquisition and alpha recursions
  logic [15:0]                shared_flags;
  logic [3:0][7:0]            shared_apriori;
  logic [15:0][10:0]          shared_gamma;
  logic [1:0][1:0][11:0]      shared_branch;
  logic [15:0][10:0]          beta_gamma;
  logic [1:0][1:0][11:0]      beta_branch;

  assign shared_flags = step ? symbol_flags_q : alpha_symbol[47:32];
  assign shared_apriori = step ? symbol_apriori_q : alpha_symbol[31:0];

  inner_branch_metric u_shared_metric (
    .clk     (clk),
    .rst_n   (rst_n),
    .flags   (shared_flags),
    .apriori (shared_apriori),
    .weight  (weight),
    .gamma   (shared_gamma),
    .branch  (shared_branch)
  );

  inner_branch_metric u_beta_metric (
    .clk     (clk),
    .rst_n   (rst_n),
    .flags   (beta_symbol[47:32]),
    .apriori (beta_symbol[31:0]),
    .weight  (weight),
    .gamma   (beta_gamma),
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
  assign acquire_next = backward(acquire_in, shared_branch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire_metric <= '0;
      acquire_result <= '0;
    end else if (acquire_step) begin
      acquire_metric <= acquire_next;
      if (acquire_control.position == 4'(WINDOW - 1))
        acquire_result <= acquire_next;
    end
  end

  // alpha: forward over the previous window, kept for the beta recursion
  control_t recursion_control;
  logic [1:0][13:0] alpha_metric;
  logic [1:0][13:0] alpha_in;
  logic [1:0][13:0] alpha_next;
  logic             alpha_step;
  logic [27:0]      alpha_stack [WINDOW];
  logic [3:0]       alpha_address;
  logic [3:0]       stack_read_address;

  assign recursion_control = control[5];
  assign alpha_step = recursion_control.valid && recursion_control.alpha_on;
  assign alpha_in = (recursion_control.alpha_first && recursion_control.position == 4'd0) ? alpha_init :
                    alpha_metric;
  assign alpha_next = forward(alpha_in, shared_branch);

  // windows alternate the stack direction, so each entry is read just before it is rewritten
  assign alpha_address = recursion_control.parity ? recursion_control.position :
                         4'(WINDOW - 1) - recursion_control.position;
  assign stack_read_address = recursion_control.parity ? recursion_control.position :
                              4'(WINDOW - 1) - recursion_control.position;

  always_ff @(posedge clk) begin
    if (alpha_step)
      alpha_stack[alpha_address] <= alpha_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_metric <= '0;
      alpha_end <= '0;
    end else if (alpha_step) begin
      alpha_metric <= alpha_next;
      if (recursion_control.alpha_last && recursion_control.position == 4'(WINDOW - 1))
        alpha_end <= alpha_next;
    end
  end

  // beta: backward over the window before, from the acquired metrics
  logic [1:0][13:0] beta_metric;
  logic [1:0][13:0] beta_in;
  logic [1:0][13:0] beta_next;
  logic             beta_step;

  assign beta_step = recursion_control.valid && recursion_control.beta_on;
  assign beta_in = (recursion_control.position != 4'd0) ? beta_metric :
                   recursion_control.beta_last ? beta_init : acquire_result;
  assign beta_next = backward(beta_in, beta_branch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beta_metric <= '0;
      beta_start <= '0;
    end else if (beta_step) begin
      beta_metric <= beta_next;
      if (recursion_control.beta_first && recursion_control.position == 4'(WINDOW - 1))
        beta_start <= beta_next;
    end
  end

  // extrinsic values from alpha, beta and the symbol metrics
  logic [15:0][10:0] gamma_delayed;
  logic [2:0][31:0]  apriori_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma_delayed <= '0;
      apriori_delay <= '0;
    end else begin
      gamma_delayed <= beta_gamma;
      apriori_delay <= {apriori_delay[1:0], beta_symbol[31:0]};
    end
  end

  inner_extrinsic u_extrinsic (
    .clk       (clk),
    .rst_n     (rst_n),
    .alpha     (alpha_stack[stack_read_address]),
    .beta      (beta_in),
    .gamma     (gamma_delayed),
    .apriori   (apriori_delay[2]),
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
    beta_step && recursion_control.position != 4'd0 |-> $past(beta_step, 2) && beta_in == $past(beta_next, 2));

endmodule
