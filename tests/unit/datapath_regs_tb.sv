module datapath_regs_tb;
  import scppm_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk_core = 1'b0;
  logic clk_ctrl = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ctrl_n = 1'b0;

  // control clock at half the core clock, rising edges aligned; both are made with blocking assignments so
  // that neither domain sees the other's same-edge updates
  always #4 clk_core = ~clk_core;

  initial begin
    #4;
    forever begin
      clk_ctrl = ~clk_ctrl;
      #8;
    end
  end

  logic        core_rst_n;
  logic        ctrl_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_ctrl_reset (
    .clk       (clk_ctrl),
    .rst_in_n  (rst_ctrl_n),
    .scan_mode (1'b0),
    .rst_out_n (ctrl_rst_n)
  );

  logic [7:0]  axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b1;
  logic [7:0]  axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b1;

  logic        core_ready;
  logic        reg_wr_valid;
  logic [5:0]  reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic [3:0]  reg_wr_strb;
  logic [5:0]  reg_rd_addr;
  logic [31:0] reg_rd_data;

  logic [27:0] cfg_slot_width;
  logic [4:0]  cfg_phase_shift;
  logic [4:0]  cfg_rate_shift;
  logic [4:0]  cfg_marker_threshold;
  logic [3:0]  cfg_flywheel_limit;
  logic        cfg_restart;
  logic [3:0]  cfg_iterations;
  logic [7:0]  cfg_slot_weight;

  // status inputs, each counter with its own value
  logic [31:0] counter [14];
  logic [1:0]  trk_state = 2'd2;
  logic [27:0] trk_slot_width = 28'h0193_C80;
  logic        decoder_busy = 1'b1;
  logic        frame_stalled = 1'b1;

  initial begin
    for (int k = 0; k < 14; k++) begin
      counter[k] = 32'h1000_0001 * (k + 1);
    end
  end

  core_regs u_core_regs (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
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
    .trk_state            (trk_state),
    .trk_slot_width       (trk_slot_width),
    .decoder_busy         (decoder_busy),
    .frame_stalled        (frame_stalled),
    .cnt_tags             (counter[0]),
    .cnt_markers_found    (counter[1]),
    .cnt_markers_missed   (counter[2]),
    .cnt_lock_losses      (counter[3]),
    .cnt_periods          (counter[4]),
    .cnt_overruns         (counter[5]),
    .cnt_decoded          (counter[6]),
    .cnt_truncations      (counter[7]),
    .cnt_dropped          (counter[8]),
    .decode_cycles_last   (counter[9]),
    .decode_cycles_max    (counter[10]),
    .cnt_frames           (counter[11]),
    .cnt_crc_errors       (counter[12]),
    .cnt_placeholders     (counter[13])
  );

  axil_regs u_axil_regs (
    .clk          (clk_ctrl),
    .rst_n        (ctrl_rst_n),
    .core_ready   (core_ready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .reg_wr_valid (reg_wr_valid),
    .reg_wr_addr  (reg_wr_addr),
    .reg_wr_data  (reg_wr_data),
    .reg_wr_strb  (reg_wr_strb),
    .reg_rd_addr  (reg_rd_addr),
    .reg_rd_data  (reg_rd_data)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // settings as one word per register, for comparison
  function automatic logic [31:0] setting(input int address);
    case (address)
      8'h08:   return {4'd0, cfg_slot_width};
      8'h0C:   return {19'd0, cfg_rate_shift, 3'd0, cfg_phase_shift};
      8'h10:   return {20'd0, cfg_flywheel_limit, 3'd0, cfg_marker_threshold};
      8'h14:   return {28'd0, cfg_iterations};
      8'h18:   return {24'd0, cfg_slot_weight};
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int address);
    case (address)
      8'h00:   return 32'h5C50_0000 | ENGINES;
      8'h08:   return 32'(SLOT_WIDTH_RESET);
      8'h0C:   return 32'h0000_1004;
      8'h10:   return 32'h0000_0412;
      8'h14:   return 32'h0000_0006;
      8'h18:   return 32'h0000_0018;
      8'h20:   return 32'h0000_0032;
      8'h24:   return {4'd0, trk_slot_width};
      default: return (address >= 8'h28 && address <= 8'h5C) ? counter[(address - 8'h28) / 4] : 32'd0;
    endcase
  endfunction

  // core-domain monitors: restart pulses, and each settings change with its time
  int  restarts = 0;
  int  restart_length = 0;
  time accept_time = 0;
  logic [31:0] settings_seen = '0;

  always @(posedge clk_core) begin
    if (cfg_restart) begin
      restart_length++;
      if (restart_length == 1) begin
        restarts++;
      end else begin
        fail("restart pulse longer than one cycle");
      end
    end else begin
      restart_length = 0;
    end
  end

  // a handshake seen in the middle of a control cycle completes at the next edge, unless the control
  // reset asserts at that edge
  bit handshake = 1'b0;

  always @(negedge clk_ctrl) begin
    if (handshake && ctrl_rst_n) begin
      accept_time = $time - 8;
    end
    handshake = axil_awvalid && axil_awready && ctrl_rst_n;
    if (handshake && (!axil_wready || !axil_wvalid)) begin
      fail("address and data not accepted together");
    end
  end

  // bus functional tasks, driving on the falling edge of clk_ctrl
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    @(negedge clk_ctrl);
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    do begin
      @(negedge clk_ctrl);
    end while (!axil_awready);
    if (!axil_wready) begin
      fail("wready differs from awready");
    end
    @(negedge clk_ctrl);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    if (!axil_bvalid || axil_bresp != 2'b00) begin
      fail("write response");
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk_ctrl);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    do begin
      @(negedge clk_ctrl);
    end while (!axil_arready);
    @(negedge clk_ctrl);
    axil_arvalid = 1'b0;
    while (!axil_rvalid) begin
      @(negedge clk_ctrl);
    end
    if (axil_rresp != 2'b00) begin
      fail("read response");
    end
    data = axil_rdata;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    read(address, data);
    if (data !== value) begin
      fail($sformatf("read %h: %h, expected %h", address, data, value));
    end
  endtask

  task automatic check_all_reset_values();
    for (int a = 0; a < 256; a += 4) begin
      expect_read(8'(a), reset_value(a));
    end
  endtask

  // a core reset, 4 core cycles at the minimum
  task automatic reset_core(input int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_ctrl(input int delay);
    repeat (delay) @(negedge clk_core);
    rst_ctrl_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_ctrl_n = 1'b1;
  endtask

  logic [31:0] data;
  logic [31:0] previous_weight;
  int          expected_restarts;
  int          restarts_before;

  initial begin
    repeat (8) @(negedge clk_ctrl);
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    repeat (2) @(negedge clk_ctrl);
    restarts = 0;

    // reset values, counters and status
    check_all_reset_values();

    // byte strobes, and the time a write takes to reach the core: one core cycle after the accepting edge
    fork
      write(8'h08, 32'hFFFF_FFFF, 4'b0101);
      begin
        do begin
          @(negedge clk_ctrl);
        end while (!(axil_awvalid && axil_awready));
        @(posedge clk_ctrl);
        #4;
        if (cfg_slot_width != SLOT_WIDTH_RESET) begin
          fail("write reached the core in the cycle it was accepted");
        end
        #8;
        if (cfg_slot_width != ((SLOT_WIDTH_RESET & 28'h000_FF00) | 28'h0FF_00FF)) begin
          fail("write did not reach the core one core cycle after it was accepted");
        end
      end
    join
    expect_read(8'h08, 32'((SLOT_WIDTH_RESET & 28'h000_FF00) | 28'h0FF_00FF));
    write(8'h0B, 32'h1234_5678, 4'b1010);
    expect_read(8'h08, 32'h02FF_56FF);
    write(8'h0C, 32'hFFFF_FFFF, 4'b0011);
    expect_read(8'h0C, 32'h0000_1F1F);
    write(8'h10, 32'h0000_0A07, 4'b0001);
    expect_read(8'h10, 32'h0000_0407);
    write(8'h14, 32'h0000_0000, 4'b1111);
    expect_read(8'h14, 32'h0000_0000);
    write(8'h18, 32'h0000_00A5, 4'b1111);
    expect_read(8'h18, 32'h0000_00A5);
    if (cfg_slot_weight != 8'hA5 || cfg_iterations != 4'd0 || cfg_marker_threshold != 5'd7) begin
      fail("settings outputs");
    end

    // read-only and unused addresses ignore writes
    for (int a = 0; a < 256; a += 4) begin
      if (!(a inside {8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18})) begin
        write(8'(a), 32'hFFFF_FFFF, 4'b1111);
      end
    end
    expect_read(8'h00, 32'h5C50_0000 | ENGINES);
    expect_read(8'h1C, 32'h0);
    expect_read(8'h3C, counter[5]);
    expect_read(8'h18, 32'h0000_00A5);
    if (restarts != 0) begin
      fail("restart without a CONTROL write");
    end

    // restart: a one-cycle pulse for each write of 1 to bit 0, none otherwise
    write(8'h04, 32'h1, 4'b0001);
    write(8'h04, 32'h0, 4'b0001);
    write(8'h04, 32'h1, 4'b0010);
    write(8'h04, 32'h3, 4'b1111);
    repeat (4) @(negedge clk_ctrl);
    if (restarts != 2) begin
      fail($sformatf("%0d restarts, expected 2", restarts));
    end
    expect_read(8'h04, 32'h0);

    // a write and a read of one register accepted together: the read returns the old value
    fork
      write(8'h18, 32'h0000_005A, 4'b0001);
      expect_read(8'h18, 32'h0000_00A5);
    join
    expect_read(8'h18, 32'h0000_005A);

    // core reset alone: settings return to their reset values, a write and a read are held and then taken
    write(8'h14, 32'h0000_0009, 4'b0001);
    fork
      reset_core(24);
      begin
        repeat (3) @(negedge clk_ctrl);
        write(8'h18, 32'h0000_0033, 4'b0001);
      end
      begin
        @(negedge core_ready);
        read(8'h00, data);
        if (data !== reset_value(8'h00)) begin
          fail($sformatf("read during core reset gave %h", data));
        end
      end
      begin
        @(negedge core_ready);
        while (!core_ready) begin
          @(negedge clk_ctrl);
          if (axil_awready) begin
            fail("write accepted while the core is in reset");
          end
          if (axil_arready) begin
            fail("read accepted while the core is in reset");
          end
        end
      end
    join
    expect_read(8'h18, 32'h0000_0033);
    expect_read(8'h14, 32'h0000_0006);
    expect_read(8'h08, 32'(SLOT_WIDTH_RESET));

    // a write in the first control cycle after a core reset ends
    fork
      reset_core(4);
      begin
        @(posedge core_ready);
        write(8'h14, 32'h0000_000C, 4'b0001);
      end
    join
    expect_read(8'h14, 32'h0000_000C);

    // control reset alone, at every core cycle of a write transfer: the write lands whole or not at all
    expected_restarts = restarts;
    restarts_before = restarts;
    for (int delay = 0; delay < 12; delay++) begin
      previous_weight = setting(8'h18);
      accept_time = 0;
      fork
        begin
          @(negedge clk_ctrl);
          axil_awvalid = 1'b1;
          axil_awaddr = 8'h04;
          axil_wvalid = 1'b1;
          axil_wdata = 32'h1;
          axil_wstrb = 4'b0001;
          repeat (4) @(negedge clk_ctrl);
          axil_awvalid = 1'b0;
          axil_wvalid = 1'b0;
        end
        reset_ctrl(delay);
      join
      repeat (6) @(negedge clk_ctrl);
      expected_restarts += int'(accept_time != 0);
      if (restarts != expected_restarts) begin
        fail($sformatf("control reset at %0d: %0d restarts, expected %0d", delay, restarts, expected_restarts));
      end
      if (setting(8'h18) != previous_weight) begin
        fail("control reset changed a setting");
      end
    end
    $display("control reset during a write: %0d of 12 writes accepted", expected_restarts - restarts_before);
    if (expected_restarts == restarts_before || expected_restarts - restarts_before == 12) begin
      fail("control reset test did not reach both outcomes");
    end
    expect_read(8'h14, 32'h0000_000C);
    expect_read(8'h18, 32'h0000_0018);

    // an access in the first cycle after a control reset ends
    fork
      reset_ctrl(0);
      begin
        @(posedge ctrl_rst_n);
        write(8'h10, 32'h0000_0311, 4'b0011);
      end
    join
    expect_read(8'h10, 32'h0000_0311);

    // both resets together
    fork
      reset_core(4);
      reset_ctrl(0);
    join
    repeat (4) @(negedge clk_ctrl);
    check_all_reset_values();

    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("register bench failed");
    end
    $finish;
  endtask

  initial begin
    #2ms;
    fail("watchdog");
    finish_run();
  end

endmodule
