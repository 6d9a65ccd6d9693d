module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  // the kit cell is instantiated so that simulation keeps its latch timing
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_en),
    .GCLK (gated_clk)
  );

endmodule
