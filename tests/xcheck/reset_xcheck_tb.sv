`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam int RESET_CTRL_CYCLES = 4;
  localparam int RUN_CORE_CYCLES = 200;

  logic        clk_core = 1'b0;
  logic        clk_ctrl = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ctrl_n = 1'b0;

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
  logic [3:0]  scan_out;

  // functional mode with every input idle and no ready, so that no handshake clears an unknown state
  scppm_channel dut (
    .clk_core     (clk_core),
    .clk_ctrl     (clk_ctrl),
    .rst_core_n   (rst_core_n),
    .rst_ctrl_n   (rst_ctrl_n),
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
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // clk_ctrl rises with every second clk_core edge
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  always #(CORE_PERIOD_NS) clk_ctrl = ~clk_ctrl;

  int unknown_control = 0;
  int unknown_data = 0;
  int samples = 0;

  task automatic check(string when, string name, logic [63:0] value, bit control);
    if (!$isunknown(value))
      return;
    if (unknown_control + unknown_data < 20)
      $display("%s: %s output %s unknown (%0b)", when, control ? "control" : "data", name, value);
    if (control)
      unknown_control++;
    else
      unknown_data++;
  endtask

  task automatic check_outputs(string when);
    samples++;
    check(when, "frm_tvalid", frm_tvalid, 1);
    check(when, "frm_tlast", frm_tlast, 1);
    check(when, "frm_tuser", frm_tuser, 1);
    check(when, "axil_awready", axil_awready, 1);
    check(when, "axil_wready", axil_wready, 1);
    check(when, "axil_arready", axil_arready, 1);
    check(when, "axil_bvalid", axil_bvalid, 1);
    check(when, "axil_rvalid", axil_rvalid, 1);
    check(when, "axil_bresp", axil_bresp, 1);
    check(when, "axil_rresp", axil_rresp, 1);
    check(when, "scan_out", scan_out, 1);
    check(when, "frm_tdata", frm_tdata, 0);
    check(when, "axil_rdata", axil_rdata, 0);
  endtask

  initial begin
    // both resets for their minimum length, which the clk_ctrl one sets, and two clk_ctrl cycles more
    repeat (RESET_CTRL_CYCLES + 2) @(posedge clk_ctrl);
    #1.0;
    $display("resets acted by %0d ps", longint'($realtime * 1000.0));
    check_outputs("in reset");
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;

    // outputs sampled ahead of every clk_core edge after the release
    for (int cycle = 0; cycle < RUN_CORE_CYCLES; cycle++) begin
      @(posedge clk_core);
      #(CORE_PERIOD_NS - 1.0);
      check_outputs($sformatf("cycle %0d after reset", cycle + 1));
    end

    $display("%0d samples: %0d unknown control outputs, %0d unknown data outputs", samples, unknown_control,
             unknown_data);
    if (unknown_control + unknown_data != 0)
      $error("RESET XCHECK FAIL");
    else
      $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
