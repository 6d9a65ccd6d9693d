module gated_register #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // the gate also opens in reset, which a simulation that starts in reset needs to clear the register
  clock_gate u_gate (
    .clk       (clk),
    .enable    (load || !rst_n),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      value <= '0;
    else
      value <= data;
  end

endmodule
