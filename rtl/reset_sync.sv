module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // assertion and release both follow the clock, so the other domain sees reset change only on an edge
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_in_n};
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage[1];

endmodule
