module qpp_address
  import scppm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   load,
  input  logic                   advance,
  output logic [3:0][8:0]        word,
  output logic [3:0][2:0]        lane,
  output logic [3:0]             column
);

  // inner symbols are visited in windows of nine, each window from its last symbol down,
  // so pi(4s) steps by a constant that depends only on s mod 9
  localparam int ROWS = CODED_BITS / ENGINES;
  localparam int START = 3712;
  localparam int JUMP = 4108;
  localparam int DOWN [9] = '{0, 11716, 4996, 13396, 6676, 15076, 8356, 1636, 10036};
  localparam int LANE [4][9] = '{
    '{0, 0, 0, 0, 0, 0, 0, 0, 0},
    '{221, 1901, 3581, 5261, 6941, 8621, 10301, 11981, 13661},
    '{862, 4222, 7582, 10942, 14302, 2542, 5902, 9262, 12622},
    '{1923, 6963, 12003, 1923, 6963, 12003, 1923, 6963, 12003}
  };

  function automatic logic [13:0] offset_row(input int value);
    return 14'(value % ROWS);
  endfunction

  function automatic logic offset_column(input int value);
    return ((value / ROWS) % 2) == 1;
  endfunction

  // a row index and a column (which half of the coded bits) add modulo ROWS
  function automatic logic [14:0] add_row(input logic [13:0] row, input logic [13:0] delta);
    logic [14:0] sum;
    sum = {1'b0, row} + {1'b0, delta};
    if (sum >= 15'(ROWS))
      return {1'b1, 14'(sum - 15'(ROWS))};
    return {1'b0, sum[13:0]};
  endfunction

  logic [13:0] base_row;
  logic        base_column;
  logic [3:0]  position;

  // base pi(4s) for the present symbol
  logic [14:0] down_sum;
  logic [14:0] jump_sum;
  logic [13:0] down_row;
  logic        down_column;

  always_comb begin
    down_row = '0;
    down_column = 1'b0;
    for (int i = 1; i < 9; i++) begin
      if (position == 4'(i)) begin
        down_row = offset_row(DOWN[i]);
        down_column = offset_column(DOWN[i]);
      end
    end
  end

  assign down_sum = add_row(base_row, down_row);
  assign jump_sum = add_row(base_row, offset_row(JUMP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_row <= '0;
      base_column <= 1'b0;
      position <= '0;
    end else if (load) begin
      base_row <= offset_row(START);
      base_column <= offset_column(START);
      position <= 4'd8;
    end else if (advance) begin
      if (position == 4'd0) begin
        base_row <= jump_sum[13:0];
        base_column <= base_column ^ jump_sum[14] ^ offset_column(JUMP);
        position <= 4'd8;
      end else begin
        base_row <= down_sum[13:0];
        base_column <= base_column ^ down_sum[14] ^ down_column;
        position <= position - 4'd1;
      end
    end
  end

  // four bits of the symbol, one a bank
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [13:0] lane_row;
    logic        lane_column;
    logic [14:0] sum;

    always_comb begin
      lane_row = '0;
      lane_column = 1'b0;
      for (int i = 0; i < 9; i++) begin
        if (position == 4'(i)) begin
          lane_row = offset_row(LANE[k][i]);
          lane_column = offset_column(LANE[k][i]);
        end
      end
    end

    assign sum = add_row(base_row, lane_row);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word[k] <= '0;
        lane[k] <= '0;
        column[k] <= 1'b0;
      end else begin
        if (ENGINES == 1) begin
          word[k] <= sum[13:5];
          lane[k] <= sum[4:2];
        end else begin
          word[k] <= sum[12:4];
          lane[k] <= {1'b0, sum[3:2]};
        end
        column[k] <= base_column ^ lane_column ^ sum[14];
      end
    end
  end

endmodule
