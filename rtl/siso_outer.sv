module siso_outer
  import scppm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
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

  localparam int WINDOW = 16;

  function automatic logic [13:0] metric_max(input logic [13:0] x, input logic [13:0] y);
    logic [13:0] difference;
    difference = x - y;
    return difference[13] ? y : x;
  endfunction

  function automatic logic [7:0] saturate(input logic [13:0] value);
    if (!value[13] && value > 14'd127)
      return 8'd127;
    if (value[13] && value < 14'h3F81)
      return 8'h81;
    return value[7:0];
  endfunction

  // branch i: input u = i[2], state a = i[1], b = i[0]; from state 2a+b to 2u+a
  function automatic logic [13:0] branch_metric(input int i, input logic [2:0][8:0] g);
    int u, a, b, c0, c1;
    u = (i >> 2) & 1;
    a = (i >> 1) & 1;
    b = i & 1;
    c0 = u ^ b;
    c1 = u ^ a ^ b;
    if (c0 == 0 && c1 == 0)
      return '0;
    return 14'(signed'(g[2 * c1 + c0 - 1]));
  endfunction

  function automatic logic [3:0][13:0] forward(input logic [3:0][13:0] metric, input logic [2:0][8:0] g);
    logic [3:0][13:0] result;
    for (int s = 0; s < 4; s++) begin
      int u, a;
      u = s >> 1;
      a = s & 1;
      result[s] = metric_max(metric[2 * a] + branch_metric(4 * u + 2 * a, g),
                          metric[2 * a + 1] + branch_metric(4 * u + 2 * a + 1, g));
    end
    return result;
  endfunction

  function automatic logic [3:0][13:0] backward(input logic [3:0][13:0] metric, input logic [2:0][8:0] g);
    logic [3:0][13:0] result;
    for (int s = 0; s < 4; s++) begin
      int a, b;
      a = s >> 1;
      b = s & 1;
      result[s] = metric_max(metric[a] + branch_metric(2 * a + b, g),
                          metric[2 + a] + branch_metric(4 + 2 * a + b, g));
    end
    return result;
  endfunction

  // a-priori pairs: a group of eight from the banks feeds the acquisition last step first, and two stacks
  // pass each window on to the alpha and then the beta recursion; the stacks alternate direction from
  // window to window, so a step reads an entry in the cycle it is rewritten
  logic [7:0][15:0] group;
  logic [15:0]      acquire_read;
  logic [15:0]      alpha_read;
  logic [15:0]      beta_read;
  logic [3:0]       stack_row;

  gated_register #(.WIDTH(128)) u_group (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (load),
    .data    (load_apriori),
    .value   (group)
  );

  assign acquire_read = group[~position[2:0]];
  assign stack_row = parity ? position : 4'd15 - position;

  gated_row_file #(.ROWS(WINDOW), .WIDTH(16)) u_alpha_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .write      (step),
    .write_row  (stack_row),
    .write_data (acquire_read),
    .read_row   (stack_row),
    .read_data  (alpha_read)
  );

  gated_row_file #(.ROWS(WINDOW), .WIDTH(16)) u_beta_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .write      (step),
    .write_row  (stack_row),
    .write_data (alpha_read),
    .read_row   (stack_row),
    .read_data  (beta_read)
  );

  // metric pairs for the three recursions
  function automatic logic [2:0][8:0] pair_metrics(input logic [15:0] apriori);
    logic [2:0][8:0] g;
    g[0] = 9'(signed'(apriori[7:0]));
    g[1] = 9'(signed'(apriori[15:8]));
    g[2] = 9'(signed'(apriori[7:0])) + 9'(signed'(apriori[15:8]));
    return g;
  endfunction

  logic [2:0][8:0] acquire_g;
  logic [2:0][8:0] alpha_g;
  logic [2:0][8:0] beta_g;
  logic [15:0]     beta_apriori;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire_g <= '0;
      alpha_g <= '0;
      beta_g <= '0;
      beta_apriori <= '0;
    end else begin
      acquire_g <= pair_metrics(acquire_read);
      alpha_g <= pair_metrics(alpha_read);
      beta_g <= pair_metrics(beta_read);
      beta_apriori <= beta_read;
    end
  end

  // step controls, one cycle later at the recursions
  logic [3:0] position_q;
  logic       parity_q;
  logic       acquire_step;
  logic       alpha_step;
  logic       beta_step;
  logic       acquire_first_q;
  logic       acquire_last_q;
  logic       alpha_first_q;
  logic       alpha_capture_q;
  logic       beta_first_q;
  logic       beta_last_q;
  logic       beta_capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
      parity_q <= 1'b0;
      acquire_step <= 1'b0;
      alpha_step <= 1'b0;
      beta_step <= 1'b0;
      acquire_first_q <= 1'b0;
      acquire_last_q <= 1'b0;
      alpha_first_q <= 1'b0;
      alpha_capture_q <= 1'b0;
      beta_first_q <= 1'b0;
      beta_last_q <= 1'b0;
      beta_capture_q <= 1'b0;
    end else begin
      position_q <= position;
      parity_q <= parity;
      acquire_step <= step && acquire_on;
      alpha_step <= step && alpha_on;
      beta_step <= step && beta_on;
      acquire_first_q <= acquire_first;
      acquire_last_q <= acquire_last;
      alpha_first_q <= alpha_first;
      alpha_capture_q <= alpha_capture;
      beta_first_q <= beta_first;
      beta_last_q <= beta_last;
      beta_capture_q <= beta_capture;
    end
  end

  // acquisition over the arriving window
  logic [3:0][13:0] acquire_metric;
  logic [3:0][13:0] acquire_in;
  logic [3:0][13:0] acquire_next;
  logic [3:0][13:0] acquire_result;

  assign acquire_in = !acquire_first_q ? acquire_metric : acquire_last_q ? beta_init : '0;
  assign acquire_next = backward(acquire_in, acquire_g);

  gated_register #(.WIDTH(56)) u_acquire_state (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (acquire_step),
    .data    (acquire_next),
    .value   (acquire_metric)
  );

  gated_register #(.WIDTH(56)) u_acquire_result (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (acquire_step && position_q == 4'd15),
    .data    (acquire_next),
    .value   (acquire_result)
  );

  // alpha over the previous window
  logic [3:0][13:0] alpha_metric;
  logic [3:0][13:0] alpha_in;
  logic [3:0][13:0] alpha_next;
  logic [3:0]       stack_address;
  logic [2:0][11:0] alpha_difference;
  logic [2:0][11:0] stored_difference;
  logic [3:0][13:0] alpha_stored;

  assign alpha_in = alpha_first_q ? alpha_init : alpha_metric;
  assign alpha_next = forward(alpha_in, alpha_g);

  // the stack keeps alpha less alpha0, which stays within +/-1,532, in 12 bits a state; the extrinsic totals
  // then all lack the same alpha0, which leaves their differences unchanged
  always_comb begin
    for (int s = 1; s < 4; s++) begin
      alpha_difference[s - 1] = 12'(alpha_in[s] - alpha_in[0]);
      alpha_stored[s] = 14'(signed'(stored_difference[s - 1]));
    end
    alpha_stored[0] = '0;
  end

  // alpha writes the entry that beta reads in the same cycle, so the stack alternates direction
  assign stack_address = parity_q ? position_q : 4'd15 - position_q;

  gated_row_file #(.ROWS(WINDOW), .WIDTH(36)) u_alpha_stack (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .write      (alpha_step),
    .write_row  (stack_address),
    .write_data (alpha_difference),
    .read_row   (stack_address),
    .read_data  (stored_difference)
  );

  gated_register #(.WIDTH(56)) u_alpha_state (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (alpha_step),
    .data    (alpha_next),
    .value   (alpha_metric)
  );

  gated_register #(.WIDTH(56)) u_alpha_end (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (alpha_step && alpha_capture_q),
    .data    (alpha_next),
    .value   (alpha_end)
  );

  // beta over the window before
  logic [3:0][13:0] beta_metric;
  logic [3:0][13:0] beta_in;
  logic [3:0][13:0] beta_next;

  assign beta_in = !beta_first_q ? beta_metric : beta_last_q ? beta_init : acquire_result;
  assign beta_next = backward(beta_in, beta_g);

  gated_register #(.WIDTH(56)) u_beta_state (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (beta_step),
    .data    (beta_next),
    .value   (beta_metric)
  );

  gated_register #(.WIDTH(56)) u_beta_start (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (beta_step && beta_capture_q),
    .data    (beta_next),
    .value   (beta_start)
  );

  // extrinsic stage 1: the eight branch totals
  logic [7:0][13:0] total;
  logic [15:0]      apriori_1;
  logic             valid_1;
  logic             last_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      apriori_1 <= '0;
      valid_1 <= 1'b0;
      last_1 <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        total[i] <= alpha_stored[i & 3] + branch_metric(i, beta_g)
                  + beta_in[2 * (i >> 2) + ((i >> 1) & 1)];
      end
      apriori_1 <= beta_apriori;
      valid_1 <= beta_step;
      last_1 <= position_q == 4'd15;
    end
  end

  // stage 2: branch i = 4 u + 2 a + b has c0 = u ^ b and c1 = u ^ a ^ b, so pairs over a serve u and c0,
  // and pairs over b with c1 fixed serve c1
  logic [1:0][1:0][13:0] pair_a;
  logic [1:0][1:0][13:0] pair_c1;
  logic [15:0]           apriori_2;
  logic                  valid_2;
  logic                  last_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_a <= '0;
      pair_c1 <= '0;
      apriori_2 <= '0;
      valid_2 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      for (int u = 0; u < 2; u++) begin
        for (int v = 0; v < 2; v++) begin
          pair_a[u][v] <= metric_max(total[4 * u + v], total[4 * u + 2 + v]);
          pair_c1[u][v] <= metric_max(total[4 * u + 2 * (v ^ u)], total[4 * u + 2 * (v ^ u ^ 1) + 1]);
        end
      end
      apriori_2 <= apriori_1;
      valid_2 <= valid_1;
      last_2 <= last_1;
    end
  end

  // stage 3: maxima for c0, c1 and u, each 0 and 1
  logic [2:0][1:0][13:0] best;
  logic [15:0]           apriori_3;
  logic                  valid_3;
  logic                  last_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
      apriori_3 <= '0;
      valid_3 <= 1'b0;
      last_3 <= 1'b0;
    end else begin
      for (int v = 0; v < 2; v++) begin
        best[0][v] <= metric_max(pair_a[0][v], pair_a[1][1 - v]);
        best[1][v] <= metric_max(pair_c1[0][v], pair_c1[1][v]);
        best[2][v] <= metric_max(pair_a[v][0], pair_a[v][1]);
      end
      apriori_3 <= apriori_2;
      valid_3 <= valid_2;
      last_3 <= last_2;
    end
  end

  // stage 4: extrinsic pair back into the window store, and the decision
  logic [7:0]  extrinsic_c0;
  logic [7:0]  extrinsic_c1;
  logic [13:0] decision_llr;
  logic        decision;
  logic [15:0] chunk;

  assign extrinsic_c0 = saturate(best[0][1] - best[0][0] - 14'(signed'(apriori_3[7:0])));
  assign extrinsic_c1 = saturate(best[1][1] - best[1][0] - 14'(signed'(apriori_3[15:8])));
  assign decision_llr = best[2][1] - best[2][0];
  assign decision = !decision_llr[13] && decision_llr != '0;

  // extrinsic pairs in the order they leave, the newest in entry 0; a group of eight is complete one
  // cycle before its store, so the register keeps one pair more than a group
  logic [8:0][15:0] leaving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      leaving <= '0;
    else
      leaving <= {leaving[7:0], extrinsic_c1, extrinsic_c0};
  end

  // decisions enter the chunk in the order of the beta recursion, the last step of the window first
  logic [15:0] chunk_next;

  assign chunk_next = {chunk[14:0], decision};

  gated_register #(.WIDTH(16)) u_chunk (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (valid_3),
    .data    (chunk_next),
    .value   (chunk)
  );

  gated_register #(.WIDTH(16)) u_decisions (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (valid_3 && last_3),
    .data    (chunk_next),
    .value   (decision_bits)
  );

  // group of eight extrinsic pairs for the banks, step j of the group in entry j + 1
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      store_extrinsic[j][0] = leaving[j + 1][7:0];
      store_extrinsic[j][1] = leaving[j + 1][15:8];
    end
  end

  // one-cycle recursions: each step after the first starts from the previous cycle's result
  assert property (@(posedge clk) disable iff (!rst_n)
    acquire_step && !acquire_first_q |-> $past(acquire_step) && acquire_in == $past(acquire_next));
  assert property (@(posedge clk) disable iff (!rst_n)
    alpha_step && !alpha_first_q |-> $past(alpha_step) && alpha_in == $past(alpha_next));
  for (genvar s = 1; s < 4; s++) begin : g_difference_check
    assert property (@(posedge clk) disable iff (!rst_n)
      alpha_step |-> 14'(signed'(alpha_difference[s - 1])) == 14'(alpha_in[s] - alpha_in[0]));
  end
  assert property (@(posedge clk) disable iff (!rst_n)
    beta_step && !beta_first_q |-> $past(beta_step) && beta_in == $past(beta_next));

endmodule
