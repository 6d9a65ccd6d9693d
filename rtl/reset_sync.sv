module reset_sync #(
  parameter int DELAY_STAGES = 0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic request_n,
  output logic rst_out_n
);

  logic [1:0] stage;
  logic [DELAY_STAGES:0] delayed;

  // assertion and release both follow the clock, so the other domain sees reset change only on an edge
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_in_n};
  end

  // the reset itself may lag the synchronised request, so that another domain sees the request first
  assign delayed[0] = stage[1];

  for (genvar index = 0; index < DELAY_STAGES; index++) begin : delay_line
    always_ff @(posedge clk) begin
      delayed[index + 1] <= delayed[index];
    end
  end

  assign request_n = scan_mode ? rst_in_n : stage[1];
  assign rst_out_n = scan_mode ? rst_in_n : delayed[DELAY_STAGES];

endmodule
