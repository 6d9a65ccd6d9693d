module inner_branch_metric
  import scppm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [15:0]             flags,
  input  logic [3:0][7:0]         apriori,
  input  logic [7:0]              weight,
  output logic [15:0][10:0]       gamma,
  output logic [1:0][1:0][10:0]   best,
  output logic [1:0][1:0][11:0]   branch
);

  // symbol value v = 8 a0 + 4 a1 + 2 a2 + a3; bits x1..x3 of v are a(k) ^ a(k-1)
  function automatic logic [2:0] inner_bits(input int v);
    logic [3:0] a;
    a = 4'(v);
    return {a[3] ^ a[2], a[2] ^ a[1], a[1] ^ a[0]};
  endfunction

  function automatic logic signed [10:0] max11(input logic signed [10:0] x, input logic signed [10:0] y);
    return (x >= y) ? x : y;
  endfunction

  function automatic logic signed [11:0] max12(input logic signed [11:0] x, input logic signed [11:0] y);
    return (x >= y) ? x : y;
  endfunction

  // stage 1: sums of the a-priori values of x1..x3
  logic [7:0][9:0]  partial;
  logic [15:0]      flags_1;
  logic [7:0]       lambda0_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      flags_1 <= '0;
      lambda0_1 <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        partial[c] <= (c[2] ? 10'(signed'(apriori[1])) : 10'd0)
                    + (c[1] ? 10'(signed'(apriori[2])) : 10'd0)
                    + (c[0] ? 10'(signed'(apriori[3])) : 10'd0);
      end
      flags_1 <= flags;
      lambda0_1 <= apriori[0];
    end
  end

  // stage 2: symbol metrics and the best of each pair over a2
  logic [15:0][10:0] gamma_next;
  logic [7:0][10:0]  pair;
  logic [7:0]        lambda0_2;

  // each a-priori sum serves two symbol values, so the weight is added once for both
  logic [7:0][10:0] weighted;

  always_comb begin
    for (int c = 0; c < 8; c++)
      weighted[c] = 11'(signed'(partial[c])) + {3'b000, weight};
    for (int v = 0; v < 16; v++)
      gamma_next[v] = flags_1[v] ? weighted[inner_bits(v)] : 11'(signed'(partial[inner_bits(v)]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma <= '0;
      pair <= '0;
      lambda0_2 <= '0;
    end else begin
      gamma <= gamma_next;
      for (int a0 = 0; a0 < 2; a0++) begin
        for (int a1 = 0; a1 < 2; a1++) begin
          for (int q = 0; q < 2; q++) begin
            pair[4 * a0 + 2 * a1 + q] <= max11(gamma_next[8 * a0 + 4 * a1 + q], gamma_next[8 * a0 + 4 * a1 + 2 + q]);
          end
        end
      end
      lambda0_2 <= lambda0_1;
    end
  end

  // stage 3: best of each class (a0, end state)
  logic [7:0]            lambda0_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
      lambda0_3 <= '0;
    end else begin
      for (int a0 = 0; a0 < 2; a0++) begin
        for (int q = 0; q < 2; q++) begin
          best[a0][q] <= max11(pair[4 * a0 + q], pair[4 * a0 + 2 + q]);
        end
      end
      lambda0_3 <= lambda0_2;
    end
  end

  // stage 4: branch p -> q, with x0 = a0 ^ p
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 2; q++) begin
          branch[p][q] <= max12(12'(signed'(best[p][q])), 12'(signed'(best[1 - p][q])) + 12'(signed'(lambda0_3)));
        end
      end
    end
  end

endmodule
