module slot_loop_filter
  import scppm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [27:0]        width,
  input  logic [4:0]         phase_shift,
  input  logic [4:0]         rate_shift,
  input  logic               hit0,
  input  logic [18:0]        remainder0,
  input  logic               hit1,
  input  logic [18:0]        remainder1,
  output logic signed [31:0] phase_correction,
  output logic signed [31:0] rate_correction
);

  // gain by arithmetic shift, rounded to nearest
  function automatic logic signed [31:0] scale(input logic signed [31:0] value, input logic [4:0] shift);
    logic signed [31:0] round;
    round = (shift != '0) ? 32'(value[shift - 5'd1]) : '0;
    scale = (value >>> shift) + round;
  endfunction

  // timing error of each detection against its slot centre, both lanes summed
  logic signed [20:0] error0;
  logic signed [20:0] error1;
  logic signed [21:0] error_sum;
  logic signed [31:0] error_fine;

  assign error0 = hit0 ? $signed({2'b0, remainder0}) - $signed({2'b0, width[27:9]}) : '0;
  assign error1 = hit1 ? $signed({2'b0, remainder1}) - $signed({2'b0, width[27:9]}) : '0;
  assign error_sum = 22'(error0) + 22'(error1);
  assign error_fine = 32'(error_sum) <<< 8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_correction <= '0;
      rate_correction <= '0;
    end else begin
      phase_correction <= scale(error_fine, phase_shift);
      rate_correction <= scale(error_fine, rate_shift);
    end
  end

endmodule
