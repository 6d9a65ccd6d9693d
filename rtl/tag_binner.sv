module tag_binner
  import scppm_pkg::*;
#(
  parameter int CLOSE_DELAY = 38
)
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               take,
  input  logic [31:0]        tag,
  input  logic [18:0]        now,
  input  logic signed [29:0] slack,
  input  logic [19:0]        width_whole,
  input  logic [21:0]        width_triple,
  input  logic [5:0]         oldest,
  output logic               ready,
  output logic               hit,
  output logic [18:0]        remainder,
  output logic [5:0]         slot
);

  // offset from the oldest open slot in whole tag units, as binning needs no fraction
  logic [18:0]        cycles_ahead;
  logic signed [23:0] offset;
  logic               offset_valid;

  assign cycles_ahead = tag[31:13] - (now - 19'(CLOSE_DELAY));
  assign offset = $signed({5'b0, cycles_ahead[5:0], tag[12:0]}) + 24'($signed(slack[29:8]));
  assign offset_valid = (cycles_ahead[18:6] == '0) && !offset[23] && (offset[22:19] == '0);

  // radix-4 division by the slot width, the three multiples compared at once
  function automatic logic [20:0] divide_step(input logic [18:0] dividend, input int shift, input logic [27:0] whole, input logic [27:0] triple);
    logic [27:0] one;
    logic [27:0] two;
    logic [27:0] three;
    one = whole << shift;
    two = whole << (shift + 1);
    three = triple << shift;
    if (28'(dividend) >= three) begin
      divide_step = {2'd3, dividend - three[18:0]};
    end else if (28'(dividend) >= two) begin
      divide_step = {2'd2, dividend - two[18:0]};
    end else if (28'(dividend) >= one) begin
      divide_step = {2'd1, dividend - one[18:0]};
    end else begin
      divide_step = {2'd0, dividend};
    end
  endfunction

  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        valid4;
  logic        inside1;
  logic        inside2;
  logic        inside3;
  logic        inside4;
  logic [18:0] remainder1;
  logic [18:0] remainder2;
  logic [18:0] remainder3;
  logic [5:0]  base1;
  logic [5:0]  base2;
  logic [5:0]  base3;
  logic [1:0]  quotient2;
  logic [3:0]  quotient3;

  logic [20:0] step54;
  logic [20:0] step32;
  logic [20:0] step10;
  logic        beyond;

  assign beyond = 28'(remainder1) >= (28'(width_whole) << 6);
  assign step54 = divide_step(remainder1, 4, 28'(width_whole), 28'(width_triple));
  assign step32 = divide_step(remainder2, 2, 28'(width_whole), 28'(width_triple));
  assign step10 = divide_step(remainder3, 0, 28'(width_whole), 28'(width_triple));

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid1 <= take;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  // stage data, clocked only when a tag passes
  logic clk1;
  logic clk2;
  logic clk3;
  logic clk4;

  clock_gate u_gate1 (.clk(clk), .enable(take),   .test_en(test_en), .gated_clk(clk1));
  clock_gate u_gate2 (.clk(clk), .enable(valid1), .test_en(test_en), .gated_clk(clk2));
  clock_gate u_gate3 (.clk(clk), .enable(valid2), .test_en(test_en), .gated_clk(clk3));
  clock_gate u_gate4 (.clk(clk), .enable(valid3), .test_en(test_en), .gated_clk(clk4));

  // offset
  always_ff @(posedge clk1 or negedge rst_n) begin
    if (!rst_n) begin
      inside1 <= 1'b0;
      remainder1 <= '0;
      base1 <= '0;
    end else begin
      inside1 <= offset_valid;
      remainder1 <= offset[18:0];
      base1 <= oldest;
    end
  end

  // quotient bits 5 and 4
  always_ff @(posedge clk2 or negedge rst_n) begin
    if (!rst_n) begin
      inside2 <= 1'b0;
      remainder2 <= '0;
      base2 <= '0;
      quotient2 <= '0;
    end else begin
      inside2 <= inside1 && !beyond;
      remainder2 <= step54[18:0];
      base2 <= base1;
      quotient2 <= step54[20:19];
    end
  end

  // quotient bits 3 and 2
  always_ff @(posedge clk3 or negedge rst_n) begin
    if (!rst_n) begin
      inside3 <= 1'b0;
      remainder3 <= '0;
      base3 <= '0;
      quotient3 <= '0;
    end else begin
      inside3 <= inside2;
      remainder3 <= step32[18:0];
      base3 <= base2;
      quotient3 <= {quotient2, step32[20:19]};
    end
  end

  // quotient bits 1 and 0, place in the slot
  always_ff @(posedge clk4 or negedge rst_n) begin
    if (!rst_n) begin
      inside4 <= 1'b0;
      remainder <= '0;
      slot <= '0;
    end else begin
      inside4 <= inside3;
      remainder <= step10[18:0];
      slot <= base3 + {quotient3, step10[20:19]};
    end
  end

  assign ready = valid4;
  assign hit = valid4 && inside4;

endmodule
