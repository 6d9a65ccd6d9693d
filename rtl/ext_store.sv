module ext_store
  import scppm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  input  logic [3:0]           request_enable,
  input  logic [3:0]           request_write,
  input  logic [3:0][8:0]      request_address,
  input  logic [3:0][63:0]     request_data,
  input  logic [3:0][63:0]     request_mask,
  output logic [3:0][63:0]     read_data,

  input  logic                 dec_rd_req,
  input  logic [7:0]           dec_rd_addr,
  output logic                 dec_rd_gnt,
  output logic                 dec_rd_data_valid,
  output logic [31:0]          dec_rd_data
);

  // decision word k: 64-bit word k/2 (even k in the upper half) of bank (k/2) mod 4, from word 473
  localparam logic [8:0] DECISION_BASE = 9'd473;

  logic [1:0] decision_bank;
  logic [8:0] decision_address;

  assign decision_bank = dec_rd_addr[2:1];
  assign decision_address = DECISION_BASE + 9'(dec_rd_addr[7:3]);
  assign dec_rd_gnt = dec_rd_req && !request_enable[decision_bank];

  // bank inputs are registered beside the macros; data and mask load only with a request, through a
  // clock gate a bank, and the address also takes the decision reads
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][8:0]  bank_address;
  logic [3:0][63:0] bank_data;
  logic [3:0][63:0] bank_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_address <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_enable[b] <= request_enable[b] || (dec_rd_gnt && decision_bank == 2'(b));
        bank_write[b] <= request_enable[b] && request_write[b];
        bank_address[b] <= request_enable[b] ? request_address[b] : decision_address;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic request_clk;

    clock_gate u_request_gate (
      .clk       (clk),
      .enable    (request_enable[b] || !rst_n),
      .test_en   (test_en),
      .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_data[b] <= '0;
        bank_mask[b] <= '0;
      end else begin
        bank_data[b] <= request_data[b];
        bank_mask[b] <= request_mask[b];
      end
    end
  end

  logic [3:0][63:0] macro_data;

  sram_512x64 u_ex0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_data[0]),
    .write_mask (bank_mask[0]),
    .read_data  (macro_data[0])
  );

  sram_512x64 u_ex1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_data[1]),
    .write_mask (bank_mask[1]),
    .read_data  (macro_data[1])
  );

  sram_512x64 u_ex2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_data[2]),
    .write_mask (bank_mask[2]),
    .read_data  (macro_data[2])
  );

  sram_512x64 u_ex3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_data[3]),
    .write_mask (bank_mask[3]),
    .read_data  (macro_data[3])
  );

  // read data is registered at the macros; a read is in read_data two cycles after its request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_data <= '0;
    else
      read_data <= macro_data;
  end

  // decision reads
  logic [2:0] decision_valid_pipe;
  logic [2:0] decision_upper_pipe;
  logic [2:0][1:0] decision_bank_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid_pipe <= '0;
      decision_upper_pipe <= '0;
      decision_bank_pipe <= '0;
      dec_rd_data_valid <= 1'b0;
      dec_rd_data <= '0;
    end else begin
      decision_valid_pipe <= {decision_valid_pipe[1:0], dec_rd_gnt};
      decision_upper_pipe <= {decision_upper_pipe[1:0], !dec_rd_addr[0]};
      decision_bank_pipe <= {decision_bank_pipe[1:0], decision_bank};
      dec_rd_data_valid <= decision_valid_pipe[2];
      if (decision_valid_pipe[2])
        dec_rd_data <= decision_upper_pipe[2] ? read_data[decision_bank_pipe[2]][63:32] :
                                                read_data[decision_bank_pipe[2]][31:0];
    end
  end

endmodule
