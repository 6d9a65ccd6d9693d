module siso_outer
  import scppm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    load,
  input  logic                    load_high,
  input  logic [1:0]              load_slot,
  input  logic [7:0][1:0][7:0]    load_apriori,

  input  logic                    step,
  input  logic [3:0]              position,
  input  logic [1:0]              slot,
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

  input  logic                    store_high,
  input  logic [1:0]              store_slot,
  output logic [7:0][1:0][7:0]    store_extrinsic,

  output logic                    decision_valid,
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

  // three windows of a-priori pairs, later overwritten by the extrinsic pairs
  logic [15:0] window_store [3 * WINDOW];

  logic [5:0] acquire_index;
  logic [5:0] alpha_index;
  logic [5:0] beta_index;
  logic [1:0] alpha_slot;
  logic [1:0] beta_slot;

  assign alpha_slot = (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  assign beta_slot = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  assign acquire_index = {slot, 4'd15 - position};
  assign alpha_index = {alpha_slot, position};
  assign beta_index = {beta_slot, 4'd15 - position};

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
    end else if (step) begin
      acquire_g <= pair_metrics(window_store[acquire_index]);
      alpha_g <= pair_metrics(window_store[alpha_index]);
      beta_g <= pair_metrics(window_store[beta_index]);
      beta_apriori <= window_store[beta_index];
    end
  end

  // step controls, one cycle later at the recursions
  logic       step_q;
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
  logic [1:0] beta_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= 1'b0;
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
      beta_slot_q <= '0;
    end else begin
      step_q <= step;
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
      beta_slot_q <= beta_slot;
    end
  end

  // acquisition over the arriving window
  logic [3:0][13:0] acquire_metric;
  logic [3:0][13:0] acquire_in;
  logic [3:0][13:0] acquire_next;
  logic [3:0][13:0] acquire_result;

  assign acquire_in = !acquire_first_q ? acquire_metric : acquire_last_q ? beta_init : '0;
  assign acquire_next = backward(acquire_in, acquire_g);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire_metric <= '0;
      acquire_result <= '0;
    end else if (acquire_step) begin
      acquire_metric <= acquire_next;
      if (position_q == 4'd15)
        acquire_result <= acquire_next;
    end
  end

  // alpha over the previous window
  logic [3:0][13:0] alpha_metric;
  logic [3:0][13:0] alpha_in;
  logic [3:0][13:0] alpha_next;
  logic [55:0]      alpha_stack [WINDOW];
  logic [3:0]       stack_address;

  assign alpha_in = alpha_first_q ? alpha_init : alpha_metric;
  assign alpha_next = forward(alpha_in, alpha_g);

  // alpha writes the entry that beta reads in the same cycle, so the stack alternates direction
  assign stack_address = parity_q ? position_q : 4'd15 - position_q;

  always_ff @(posedge clk) begin
    if (alpha_step)
      alpha_stack[stack_address] <= alpha_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_metric <= '0;
      alpha_end <= '0;
    end else if (alpha_step) begin
      alpha_metric <= alpha_next;
      if (alpha_capture_q)
        alpha_end <= alpha_next;
    end
  end

  // beta over the window before
  logic [3:0][13:0] beta_metric;
  logic [3:0][13:0] beta_in;
  logic [3:0][13:0] beta_next;

  assign beta_in = !beta_first_q ? beta_metric : beta_last_q ? beta_init : acquire_result;
  assign beta_next = backward(beta_in, beta_g);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beta_metric <= '0;
      beta_start <= '0;
    end else if (beta_step) begin
      beta_metric <= beta_next;
      if (beta_capture_q)
        beta_start <= beta_next;
    end
  end

  // extrinsic stage 1: the eight branch totals
  logic [7:0][13:0] total;
  logic [15:0]      apriori_1;
  logic             valid_1;
  logic [5:0]       index_1;
  logic             last_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      apriori_1 <= '0;
      valid_1 <= 1'b0;
      index_1 <= '0;
      last_1 <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        total[i] <= alpha_stack[stack_address][14 * (i & 3) +: 14] + branch_metric(i, beta_g)
                  + beta_in[2 * (i >> 2) + ((i >> 1) & 1)];
      end
      apriori_1 <= beta_apriori;
      valid_1 <= beta_step;
      index_1 <= {beta_slot_q, 4'd15 - position_q};
      last_1 <= position_q == 4'd15;
    end
  end

  // stage 2: pairs for c0, c1 and u, each 0 and 1
  function automatic int coded_bit(input int which, input int i);
    int u, a, b;
    u = (i >> 2) & 1;
    a = (i >> 1) & 1;
    b = i & 1;
    if (which == 0)
      return u ^ b;
    if (which == 1)
      return u ^ a ^ b;
    return u;
  endfunction

  logic [2:0][1:0][1:0][13:0] pair_best;
  logic [15:0]                apriori_2;
  logic                       valid_2;
  logic [5:0]                 index_2;
  logic                       last_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_best <= '0;
      apriori_2 <= '0;
      valid_2 <= 1'b0;
      index_2 <= '0;
      last_2 <= 1'b0;
    end else begin
      for (int which = 0; which < 3; which++) begin
        for (int value = 0; value < 2; value++) begin
          logic [3:0][13:0] members;
          int found;
          members = '0;
          found = 0;
          for (int i = 0; i < 8; i++) begin
            if (coded_bit(which, i) == value) begin
              members[found] = total[i];
              found++;
            end
          end
          pair_best[which][value][0] <= metric_max(members[0], members[1]);
          pair_best[which][value][1] <= metric_max(members[2], members[3]);
        end
      end
      apriori_2 <= apriori_1;
      valid_2 <= valid_1;
      index_2 <= index_1;
      last_2 <= last_1;
    end
  end

  // stage 3: maxima
  logic [2:0][1:0][13:0] best;
  logic [15:0]           apriori_3;
  logic                  valid_3;
  logic [5:0]            index_3;
  logic                  last_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
      apriori_3 <= '0;
      valid_3 <= 1'b0;
      index_3 <= '0;
      last_3 <= 1'b0;
    end else begin
      for (int which = 0; which < 3; which++) begin
        for (int value = 0; value < 2; value++) begin
          best[which][value] <= metric_max(pair_best[which][value][0], pair_best[which][value][1]);
        end
      end
      apriori_3 <= apriori_2;
      valid_3 <= valid_2;
      index_3 <= index_2;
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

  always_ff @(posedge clk) begin
    if (load) begin
      for (int j = 0; j < 8; j++) begin
        window_store[{load_slot, load_high, 3'(j)}] <= {load_apriori[j][1], load_apriori[j][0]};
      end
    end
    if (valid_3)
      window_store[index_3] <= {extrinsic_c1, extrinsic_c0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk <= '0;
      decision_valid <= 1'b0;
      decision_bits <= '0;
    end else begin
      decision_valid <= 1'b0;
      if (valid_3) begin
        chunk[index_3[3:0]] <= decision;
        if (last_3) begin
          decision_valid <= 1'b1;
          decision_bits <= chunk;
          decision_bits[0] <= decision;
        end
      end
    end
  end

  // group of eight extrinsic pairs for the banks
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      store_extrinsic[j][0] = window_store[{store_slot, store_high, 3'(j)}][7:0];
      store_extrinsic[j][1] = window_store[{store_slot, store_high, 3'(j)}][15:8];
    end
  end

  // one-cycle recursions: each step after the first starts from the previous cycle's result
  assert property (@(posedge clk) disable iff (!rst_n)
    acquire_step && !acquire_first_q |-> $past(acquire_step) && acquire_in == $past(acquire_next));
  assert property (@(posedge clk) disable iff (!rst_n)
    alpha_step && !alpha_first_q |-> $past(alpha_step) && alpha_in == $past(alpha_next));
  assert property (@(posedge clk) disable iff (!rst_n)
    beta_step && !beta_first_q |-> $past(beta_step) && beta_in == $past(beta_next));

endmodule
