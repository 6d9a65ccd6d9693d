module inner_extrinsic
  import scppm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,
  input  logic                    phase,
  input  logic [1:0][13:0]        alpha,
  input  logic [1:0][13:0]        beta,
  input  logic [15:0][10:0]       gamma,
  input  logic [1:0][1:0][10:0]   best,
  input  logic [3:0][7:0]         apriori,
  output logic [3:0][7:0]         extrinsic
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

  // The inputs hold for the two cycles of a symbol. The first cycle (phase low) takes the eight symbol
  // values with a0 = 0 and the second those with a0 = 1, so each stage works on one half. A value
  // w = 4 a1 + 2 a2 + a3 of a half has x1 = a0 ^ a1, x2 = a1 ^ a2 and x3 = a2 ^ a3.

  // Every total leaves out beta0, which changes no difference of totals; beta1 - beta0 stays within
  // +/-1,271, so it is exact in 14 bits.
  logic [13:0] beta_difference;

  assign beta_difference = beta[1] - beta[0];

  // stage 1: symbol metrics with the end state, the best start for a0, and the best total for bit x0
  logic [7:0][13:0] tail;
  logic [13:0]      head;
  logic [13:0]      start_best;
  logic [1:0][13:0] alpha_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      start_best <= '0;
      alpha_1 <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (w % 2 == 0)
          tail[w] <= 14'(signed'(phase ? gamma[8 + w] : gamma[w]));
        else
          tail[w] <= 14'(signed'(phase ? gamma[8 + w] : gamma[w])) + beta_difference;
      end
      head <= phase ? max_mod(alpha[0] + 14'(signed'(apriori[0])), alpha[1]) :
                      max_mod(alpha[0], alpha[1] + 14'(signed'(apriori[0])));
      start_best <= phase ? max_mod(14'(signed'(best[1][0])), 14'(signed'(best[1][1])) + beta_difference) :
                            max_mod(14'(signed'(best[0][0])), 14'(signed'(best[0][1])) + beta_difference);
      alpha_1 <= alpha;
    end
  end

  // stage 2: totals, paired over a3 and over a2 with a2 ^ a3 fixed
  logic [13:0]           total [8];
  logic [1:0][1:0][13:0] pair_a3;
  logic [1:0][1:0][13:0] pair_x3;
  logic [1:0][13:0]      side_2;

  always_comb begin
    for (int w = 0; w < 8; w++)
      total[w] = head + tail[w];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_a3 <= '0;
      pair_x3 <= '0;
      side_2 <= '0;
    end else begin
      for (int a1 = 0; a1 < 2; a1++) begin
        for (int a2 = 0; a2 < 2; a2++) begin
          pair_a3[a1][a2] <= max_mod(total[4 * a1 + 2 * a2], total[4 * a1 + 2 * a2 + 1]);
        end
        for (int b = 0; b < 2; b++) begin
          pair_x3[a1][b] <= max_mod(total[4 * a1 + b], total[4 * a1 + 2 + (1 - b)]);
        end
      end
      side_2[0] <= alpha_1[0] + start_best;
      side_2[1] <= alpha_1[1] + start_best;
    end
  end

  // stage 3: best of the half for each of a1, a1 ^ a2 and a2 ^ a3, and the half before
  logic [2:0][1:0][13:0] half_best;
  logic [2:0][1:0][13:0] half_before;
  logic [1:0][13:0]      side_3;
  logic [1:0][13:0]      side_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_best <= '0;
      half_before <= '0;
      side_3 <= '0;
      side_before <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        half_best[0][b] <= max_mod(pair_a3[b][0], pair_a3[b][1]);
        half_best[1][b] <= max_mod(pair_a3[0][b], pair_a3[1][1 - b]);
        half_best[2][b] <= max_mod(pair_x3[0][b], pair_x3[1][b]);
      end
      half_before <= half_best;
      side_3 <= side_2;
      side_before <= side_3;
    end
  end

  // stage 4: both halves; in the a0 = 1 half x1 is the complement of a1
  logic [2:0][1:0][13:0] bit_best;
  logic [1:0][13:0]      x0_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_best <= '0;
      x0_side <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bit_best[0][b] <= max_mod(half_before[0][b], half_best[0][1 - b]);
        bit_best[1][b] <= max_mod(half_before[1][b], half_best[1][b]);
        bit_best[2][b] <= max_mod(half_before[2][b], half_best[2][b]);
      end
      x0_side[1] <= max_mod(side_3[0], side_before[1]);
      x0_side[0] <= max_mod(side_before[0], side_3[1]);
    end
  end

  // a-priori values of x1 to x3 for stage 5: held from the second cycle of the symbol for two cycles, twice
  logic [1:0]      phase_delay;
  logic [2:0][7:0] lambda_held;
  logic [2:0][7:0] lambda_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase_delay <= '0;
    else
      phase_delay <= {phase_delay[0], phase};
  end

  gated_register #(.WIDTH(24)) u_lambda_held (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (phase),
    .data    (apriori[3:1]),
    .value   (lambda_held)
  );

  gated_register #(.WIDTH(24)) u_lambda_4 (
    .clk     (clk),
    .rst_n   (rst_n),
    .test_en (test_en),
    .load    (phase_delay[1]),
    .data    (lambda_held),
    .value   (lambda_4)
  );

  // stage 5: differences
  logic [2:0][13:0] difference;
  logic [13:0]      x0_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      x0_difference <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        difference[k] <= bit_best[k][1] - bit_best[k][0] - 14'(signed'(lambda_4[k]));
      end
      x0_difference <= x0_side[1] - x0_side[0];
    end
  end

  // stage 6: saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extrinsic <= '0;
    end else begin
      extrinsic[0] <= saturate(x0_difference);
      for (int k = 0; k < 3; k++) begin
        extrinsic[k + 1] <= saturate(difference[k]);
      end
    end
  end

endmodule
