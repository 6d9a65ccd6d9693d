module gated_row_file #(
  parameter int ROWS = 16,
  parameter int WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,
  input  logic                     write,
  input  logic [$clog2(ROWS)-1:0]  write_row,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(ROWS)-1:0]  read_row,
  output logic [WIDTH-1:0]         read_data
);

  logic [WIDTH-1:0] rows [ROWS];

  // one clock gate a row, so a row holds its value with no multiplexer in front of its registers;
  // the gates also open in reset, which a simulation that starts in reset needs to clear the rows
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic row_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((write && write_row == r) || !rst_n),
      .test_en   (test_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n)
        rows[r] <= '0;
      else
        rows[r] <= write_data;
    end
  end

  // read rows outside the file give zero
  always_comb begin
    read_data = '0;
    for (int r = 0; r < ROWS; r++)
      read_data = read_data | ({WIDTH{read_row == r}} & rows[r]);
  end

endmodule
