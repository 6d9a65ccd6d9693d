module crc32_update
  import scppm_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  // x^32 + x^29 + x^18 + x^14 + x^3 + 1, register shifted towards bit 31, data most significant bit first
  localparam logic [31:0] POLYNOMIAL = 32'h2004_4009;

  always_comb begin
    crc_out = crc_in;
    for (int k = WIDTH - 1; k >= 0; k--) begin
      crc_out = {crc_out[30:0], 1'b0} ^ ({32{crc_out[31] ^ data[k]}} & POLYNOMIAL);
    end
  end

endmodule
