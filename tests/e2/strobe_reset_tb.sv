`timescale 1ns/1ps

module strobe_reset_tb;
  import scppm_pkg::*;

  localparam logic [5:0] ITERATIONS_ADDR = 6'h05;
  localparam logic [5:0] SLOT_WEIGHT_ADDR = 6'h06;
  localparam int RESET_CYCLES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = !clk;

  logic        core_ready;
  logic        reg_wr_valid = 1'b0;
  logic [5:0]  reg_wr_addr = '0;
  logic [31:0] reg_wr_data = '0;
  logic [3:0]  reg_wr_strb = '0;
  logic [5:0]  reg_rd_addr = '0;
  logic [31:0] reg_rd_data;
  logic [27:0] cfg_slot_width;
  logic [4:0]  cfg_phase_shift;
  logic [4:0]  cfg_rate_shift;
  logic [4:0]  cfg_marker_threshold;
  logic [3:0]  cfg_flywheel_limit;
  logic        cfg_restart;
  logic [3:0]  cfg_iterations;
  logic [7:0]  cfg_slot_weight;

  core_regs dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_en              (1'b0),
    .core_ready           (core_ready),
    .reg_wr_valid         (reg_wr_valid),
    .reg_wr_addr          (reg_wr_addr),
    .reg_wr_data          (reg_wr_data),
    .reg_wr_strb          (reg_wr_strb),
    .reg_rd_addr          (reg_rd_addr),
    .reg_rd_data          (reg_rd_data),
    .cfg_slot_width       (cfg_slot_width),
    .cfg_phase_shift      (cfg_phase_shift),
    .cfg_rate_shift       (cfg_rate_shift),
    .cfg_marker_threshold (cfg_marker_threshold),
    .cfg_flywheel_limit   (cfg_flywheel_limit),
    .cfg_restart          (cfg_restart),
    .cfg_iterations       (cfg_iterations),
    .cfg_slot_weight      (cfg_slot_weight),
    .trk_state            (2'd0),
    .trk_slot_width       (28'd0),
    .decoder_busy         (1'b0),
    .frame_stalled        (1'b0),
    .cnt_tags             (32'd0),
    .cnt_markers_found    (32'd0),
    .cnt_markers_missed   (32'd0),
    .cnt_lock_losses      (32'd0),
    .cnt_periods          (32'd0),
    .cnt_overruns         (32'd0),
    .cnt_decoded          (32'd0),
    .cnt_truncations      (32'd0),
    .cnt_dropped          (32'd0),
    .decode_cycles_last   (32'd0),
    .decode_cycles_max    (32'd0),
    .cnt_frames           (32'd0),
    .cnt_crc_errors       (32'd0),
    .cnt_placeholders     (32'd0)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    errors++;
  endtask

  // a write strobe as the register port gives it, high for one clk_ctrl cycle (two core cycles); inputs change
  // 1 ns after the clock edge, as register outputs do
  task automatic strobe(input logic [5:0] address, input logic [31:0] data, input int cycles = 2);
    reg_wr_addr <= #1 address;
    reg_wr_data <= #1 data;
    reg_wr_strb <= #1 4'hF;
    reg_wr_valid <= #1 1'b1;
    repeat (cycles) @(posedge clk);
    reg_wr_valid <= #1 1'b0;
  endtask

  task automatic expect_settings(input logic [3:0] iterations, input logic [7:0] weight, input string when);
    @(negedge clk);
    if (cfg_iterations !== iterations || cfg_slot_weight !== weight)
      fail($sformatf("%s: ITERATIONS %0d and SLOT_WEIGHT %0d, expected %0d and %0d", when, cfg_iterations,
                     cfg_slot_weight, iterations, weight));
    reg_rd_addr <= #1 ITERATIONS_ADDR;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    if (reg_rd_data !== {28'd0, iterations})
      fail($sformatf("%s: ITERATIONS reads 0x%08h", when, reg_rd_data));
    checks++;
  endtask

  // a core reset of the minimum length; the strobe may rise in the last cycle of the reset or in the first
  // cycle after it
  task automatic core_reset(input int rise_after);
    @(posedge clk);
    rst_n <= #1 1'b0;
    repeat (RESET_CYCLES - 1) @(posedge clk);
    if (rise_after < 0)
      reg_wr_valid <= #1 1'b1;
    @(posedge clk);
    rst_n <= #1 1'b1;
    if (rise_after >= 0) begin
      repeat (rise_after) @(posedge clk);
      reg_wr_valid <= #1 1'b1;
    end
  endtask

  int watchdog = 0;

  always @(posedge clk) begin
    watchdog++;
    if (watchdog > 10000) begin
      $error("BENCH FAIL watchdog");
      $finish;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= #1 1'b1;
    repeat (4) @(posedge clk);
    expect_settings(ITERATIONS_RESET, SLOT_WEIGHT_RESET, "after the first reset");

    // a write in traffic takes effect once
    strobe(ITERATIONS_ADDR, 32'd3);
    expect_settings(4'd3, SLOT_WEIGHT_RESET, "after a write");

    // A strobe that is already high when the core leaves reset, or that rises in the first core cycle after
    // it, is taken for one that the reset cut, so the first cycle after every core reset takes no write.
    reg_wr_addr <= #1 ITERATIONS_ADDR;
    reg_wr_data <= #1 32'd9;
    reg_wr_strb <= #1 4'hF;
    core_reset(-1);
    @(posedge clk);
    reg_wr_valid <= #1 1'b0;
    expect_settings(ITERATIONS_RESET, SLOT_WEIGHT_RESET, "strobe high across the end of a reset");

    reg_wr_addr <= #1 SLOT_WEIGHT_ADDR;
    reg_wr_data <= #1 32'd77;
    core_reset(0);
    @(posedge clk);
    reg_wr_valid <= #1 1'b0;
    expect_settings(ITERATIONS_RESET, SLOT_WEIGHT_RESET, "strobe rising in the first cycle after a reset");

    // the next strobe is a new write
    repeat (2) @(posedge clk);
    strobe(SLOT_WEIGHT_ADDR, 32'd40);
    expect_settings(ITERATIONS_RESET, 8'd40, "first write after the reset");

    if (errors == 0 && checks == 5)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL (%0d errors, %0d checks)", errors, checks);
    $finish;
  end

endmodule
