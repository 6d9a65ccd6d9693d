module inner_extrinsic
  import scppm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0][13:0]    alpha,
  input  logic [1:0][13:0]    beta,
  input  logic [15:0][10:0]   gamma,
  input  logic [3:0][7:0]     apriori,
  output logic [3:0][7:0]     extrinsic
);

  // state metrics are kept modulo 2^14, so a comparison looks at the sign of the difference
  function automatic logic [13:0] max_mod(input logic [13:0] x, input logic [13:0] y);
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

  // symbol value for a0 and the accumulator input bits x1..x3
  function automatic int value_of(input int a0, input int x);
    int a1, a2, a3;
    a1 = a0 ^ ((x >> 2) & 1);
    a2 = a1 ^ ((x >> 1) & 1);
    a3 = a2 ^ (x & 1);
    return 8 * a0 + 4 * a1 + 2 * a2 + a3;
  endfunction

  // stage 1: symbol metrics with the end state, and the best start for each a0
  logic [15:0][13:0] tail;
  logic [1:0][13:0]  head;
  logic [1:0][13:0]  alpha_1;
  logic [2:0][7:0]   lambda_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      alpha_1 <= '0;
      lambda_1 <= '0;
    end else begin
      for (int v = 0; v < 16; v++) begin
        tail[v] <= 14'(signed'(gamma[v])) + beta[v % 2];
      end
      head[0] <= max_mod(alpha[0], alpha[1] + 14'(signed'(apriori[0])));
      head[1] <= max_mod(alpha[0] + 14'(signed'(apriori[0])), alpha[1]);
      alpha_1 <= alpha;
      lambda_1 <= apriori[3:1];
    end
  end

  // stage 2: best over a0 for each x1..x3, and pairs for the x0 decision
  logic [7:0][13:0]      merged;
  logic [1:0][3:0][13:0] tail_pair;
  logic [1:0][13:0]      alpha_2;
  logic [2:0][7:0]       lambda_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged <= '0;
      tail_pair <= '0;
      alpha_2 <= '0;
      lambda_2 <= '0;
    end else begin
      for (int x = 0; x < 8; x++) begin
        merged[x] <= max_mod(head[0] + tail[value_of(0, x)], head[1] + tail[value_of(1, x)]);
      end
      for (int b = 0; b < 2; b++) begin
        for (int j = 0; j < 4; j++) begin
          tail_pair[b][j] <= max_mod(tail[8 * b + 2 * j], tail[8 * b + 2 * j + 1]);
        end
      end
      alpha_2 <= alpha_1;
      lambda_2 <= lambda_1;
    end
  end

  // stage 3: first level of the per-bit maxima
  logic [2:0][1:0][1:0][13:0] half_best;
  logic [1:0][1:0][13:0]      tail_half;
  logic [1:0][13:0]           alpha_3;
  logic [2:0][7:0]            lambda_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_best <= '0;
      tail_half <= '0;
      alpha_3 <= '0;
      lambda_3 <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        for (int b = 0; b < 2; b++) begin
          for (int h = 0; h < 2; h++) begin
            logic [13:0] first;
            logic [13:0] second;
            int found;
            first = '0;
            second = '0;
            found = 0;
            for (int x = 0; x < 8; x++) begin
              if (((x >> (2 - k)) & 1) == b) begin
                if (found == 2 * h)
                  first = merged[x];
                if (found == 2 * h + 1)
                  second = merged[x];
                found++;
              end
            end
            half_best[k][b][h] <= max_mod(first, second);
          end
        end
      end
      for (int b = 0; b < 2; b++) begin
        tail_half[b][0] <= max_mod(tail_pair[b][0], tail_pair[b][1]);
        tail_half[b][1] <= max_mod(tail_pair[b][2], tail_pair[b][3]);
      end
      alpha_3 <= alpha_2;
      lambda_3 <= lambda_2;
    end
  end

  // stage 4: maxima
  logic [2:0][1:0][13:0] bit_best;
  logic [1:0][13:0]      tail_best;
  logic [1:0][13:0]      alpha_4;
  logic [2:0][7:0]       lambda_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_best <= '0;
      tail_best <= '0;
      alpha_4 <= '0;
      lambda_4 <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        for (int b = 0; b < 2; b++) begin
          bit_best[k][b] <= max_mod(half_best[k][b][0], half_best[k][b][1]);
        end
      end
      for (int b = 0; b < 2; b++) begin
        tail_best[b] <= max_mod(tail_half[b][0], tail_half[b][1]);
      end
      alpha_4 <= alpha_3;
      lambda_4 <= lambda_3;
    end
  end

  // stage 5: differences for x1..x3, both sides of x0
  logic [2:0][13:0] difference;
  logic [1:0][13:0] x0_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      x0_side <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        difference[k] <= bit_best[k][1] - bit_best[k][0] - 14'(signed'(lambda_4[k]));
      end
      x0_side[1] <= max_mod(alpha_4[0] + tail_best[1], alpha_4[1] + tail_best[0]);
      x0_side[0] <= max_mod(alpha_4[0] + tail_best[0], alpha_4[1] + tail_best[1]);
    end
  end

  // stage 6: saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extrinsic <= '0;
    end else begin
      extrinsic[0] <= saturate(x0_side[1] - x0_side[0]);
      for (int k = 0; k < 3; k++) begin
        extrinsic[k + 1] <= saturate(difference[k]);
      end
    end
  end

endmodule
