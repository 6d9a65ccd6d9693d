`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 40.0;
  localparam int RANDOM_BITS = 64;

  logic        clk_core = 1'b0;
  logic        clk_ctrl = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  logic [31:0] frm_tdata;
  logic [15:0] frm_tuser;
  logic        frm_tlast;
  logic        frm_tvalid;
  logic        axil_awready;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;

  // shift mode: chains enabled, port resets direct and held inactive, functional inputs quiet
  scppm_channel dut (
    .clk_core     (clk_core),
    .clk_ctrl     (clk_ctrl),
    .rst_core_n   (1'b1),
    .rst_ctrl_n   (1'b1),
    .tag_time     (64'd0),
    .tag_valid    (2'd0),
    .frm_tdata    (frm_tdata),
    .frm_tuser    (frm_tuser),
    .frm_tlast    (frm_tlast),
    .frm_tvalid   (frm_tvalid),
    .frm_tready   (1'b0),
    .axil_awaddr  (8'd0),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b0),
    .axil_araddr  (8'd0),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b0),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // both clocks at 25 MHz, rising edges aligned
  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  always #(PERIOD_NS / 2) clk_ctrl = ~clk_ctrl;

  int  length [CHAINS];
  int  pattern_length [CHAINS];
  bit  pattern [CHAINS][];
  int  errors [CHAINS];
  int  checked [CHAINS];
  int  seen_at [CHAINS];
  int  cycles;

  // pattern: a walking one through the whole chain, alternating bits for a chain's length, then random bits
  function automatic void build_pattern(int chain);
    int size;
    logic [15:0] lfsr;
    size = 2 * length[chain] + RANDOM_BITS;
    pattern_length[chain] = size;
    pattern[chain] = new[size];
    lfsr = 16'hace1 ^ (16'h1357 * (chain + 1));
    for (int bit_index = 0; bit_index < size; bit_index++) begin
      if (bit_index < length[chain])
        pattern[chain][bit_index] = (bit_index == 0);
      else if (bit_index < 2 * length[chain])
        pattern[chain][bit_index] = (bit_index + chain) % 2;
      else begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "missing +length%0d", chain);
      build_pattern(chain);
      errors[chain] = 0;
      checked[chain] = 0;
      seen_at[chain] = -1;
      cycles = (pattern_length[chain] + length[chain] > cycles) ? pattern_length[chain] + length[chain] : cycles;
    end

    // scan_in changes on the falling edge and scan_out is sampled 5 ns ahead of the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (cycle < pattern_length[chain]) ? pattern[chain][cycle] : 1'b0;
      #(PERIOD_NS / 2 - 5.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (seen_at[chain] < 0 && scan_out[chain] === 1'b1)
          seen_at[chain] = cycle;
        if (cycle >= length[chain] && cycle - length[chain] < pattern_length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            if (errors[chain] < 5)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]]);
            errors[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: length %0d, walking one out after %0d cycles, %0d bits checked, %0d errors",
               chain, length[chain], seen_at[chain], checked[chain], errors[chain]);
    $display("FIGURE shift_cycles %0d", cycles);
    if (errors.sum() != 0 || seen_at != length)
      $error("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
