module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // the macro ignores these inputs while A_MEN is low, so they reach the compared pins only while it is enabled
  sram_pins u_pins (
    .clk        (A_CLK),
    .enable     (A_MEN),
    .write      (A_MEN & A_WEN),
    .read       (A_MEN & A_REN),
    .address    (A_MEN ? A_ADDR : 9'd0),
    .write_data (A_MEN ? A_DIN : 64'd0),
    .write_mask (A_MEN ? A_BM : 64'd0),
    .read_data  (A_DOUT)
  );

endmodule

module sram_pins (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);
endmodule
