module axil_regs
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic [7:0]  axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [7:0]  axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  output logic        reg_wr_valid,
  output logic [5:0]  reg_wr_addr,
  output logic [31:0] reg_wr_data,
  output logic [3:0]  reg_wr_strb,
  output logic [5:0]  reg_rd_addr,
  input  logic [31:0] reg_rd_data
);

  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // write handshake
  logic write_accept;

  assign write_accept = axil_awready & axil_awvalid & axil_wvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      reg_wr_valid <= 1'b0;
    end else begin
      axil_awready <= axil_awvalid & axil_wvalid & ~axil_awready & ~axil_bvalid & core_ready;
      axil_wready <= axil_awvalid & axil_wvalid & ~axil_awready & ~axil_bvalid & core_ready;
      reg_wr_valid <= write_accept;
      if (write_accept) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_wr_addr <= '0;
      reg_wr_data <= '0;
      reg_wr_strb <= '0;
    end else if (write_accept) begin
      reg_wr_addr <= axil_awaddr[7:2];
      reg_wr_data <= axil_wdata;
      reg_wr_strb <= axil_wstrb;
    end
  end

  // Read handshake, with the data taken from the core one control cycle later. The address is taken when
  // axil_arready rises, while AXI holds it stable, so that the core samples the register one core cycle before
  // the handshake, ahead of a core reset that the handshake may meet.
  logic read_offer;
  logic read_accept;
  logic read_pending;

  assign read_offer = axil_arvalid & ~axil_arready & ~read_pending & ~axil_rvalid & core_ready;
  assign read_accept = axil_arready & axil_arvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rdata <= '0;
      read_pending <= 1'b0;
      reg_rd_addr <= '0;
    end else begin
      axil_arready <= read_offer;
      read_pending <= read_accept;
      if (read_offer) begin
        reg_rd_addr <= axil_araddr[7:2];
      end
      if (read_pending) begin
        axil_rvalid <= 1'b1;
        axil_rdata <= reg_rd_data;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
