module tracker_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  logic count_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (increment != 2'd0),
    .test_en   (test_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule
