module register_reset_tb;
  import scppm_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 8.695;

  localparam logic [7:0] REG_CONFIG = 8'h00;
  localparam logic [7:0] REG_ITERATIONS = 8'h14;
  localparam logic [7:0] REG_SLOT_WEIGHT = 8'h18;
  localparam logic [7:0] REG_STATUS = 8'h20;
  localparam logic [31:0] CONFIG_VALUE = {DEVICE_ID, 12'h000, 4'(ENGINES)};
  localparam logic [31:0] WEIGHT_RESET = 32'(SLOT_WEIGHT_RESET);

  // reset placement against the read stream, in clk_core cycles
  localparam int OFFSETS = 24;
  localparam int LEAD_CYCLES = 12;
  localparam int READ_ON_CTRL_CYCLES = 60;

  // No handshake may complete at a clk_core edge from HOLD_FROM edges after the cycle in which rst_core_n falls
  // to HOLD_UNTIL edges after the cycle in which it rises. The port is first sampled at the edge after it
  // changes, so this lies inside the hold with room for either clk_ctrl phase.
  localparam int HOLD_FROM = 5;
  localparam int HOLD_UNTIL = 2;

  localparam int MIN_READS_AFTER = 5;
  localparam int PRINT_LIMIT = 100;
  localparam int STALL_LIMIT = 4000;

  // clocks, made in one process so that clk_ctrl rises exactly with every second clk_core edge
  bit     clk_core = 1'b0;
  bit     clk_ctrl = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b1;
      clk_ctrl = ~clk_ctrl;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
    end
  end

  // the rising clk_core edge numbered n is the one at which cycle reads n
  always @(negedge clk_core) cycle <= cycle + 1;

  logic        rst_core_n = 1'b1;
  logic        rst_ctrl_n = 1'b1;
  logic [31:0] frm_tdata;
  logic [15:0] frm_tuser;
  logic        frm_tlast;
  logic        frm_tvalid;
  logic [3:0]  scan_out;

  logic [7:0]  axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = 4'hF;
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

  scppm_channel dut (
    .clk_core     (clk_core),
    .clk_ctrl     (clk_ctrl),
    .rst_core_n   (rst_core_n),
    .rst_ctrl_n   (rst_ctrl_n),
    .tag_time     (64'd0),
    .tag_valid    (2'b00),
    .frm_tdata    (frm_tdata),
    .frm_tuser    (frm_tuser),
    .frm_tlast    (frm_tlast),
    .frm_tvalid   (frm_tvalid),
    .frm_tready   (1'b1),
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
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out)
  );

  // verdict
  int errors = 0;

  // present trial, for the failure messages
  logic [7:0] trial_address = '0;
  int         trial_length = 0;
  int         trial_offset = 0;
  bit         trial_writes = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("BENCH FAIL at cycle %0d: address 0x%02h, reset %0d cycles, offset %0d, writes %0d: %s", cycle,
               trial_address, trial_length, trial_offset, trial_writes, message);
    end
  endfunction

  // port samples, taken mid-cycle, so that the clk_ctrl process reads what its edge captures
  logic        awready_seen;
  logic        wready_seen;
  logic [1:0]  bresp_seen;
  logic        bvalid_seen;
  logic        arready_seen;
  logic [31:0] rdata_seen;
  logic [1:0]  rresp_seen;
  logic        rvalid_seen;

  always @(negedge clk_core) begin
    awready_seen = axil_awready;
    wready_seen = axil_wready;
    bresp_seen = axil_bresp;
    bvalid_seen = axil_bvalid;
    arready_seen = axil_arready;
    rdata_seen = axil_rdata;
    rresp_seen = axil_rresp;
    rvalid_seen = axil_rvalid;
  end

  // core reset of the present trial, as clk_core cycle numbers of the port changes
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;

  longint reset_fall = NEVER;
  longint reset_rise = NEVER;
  bit     powered = 1'b0;

  function automatic bit in_hold(input longint edge_number);
    return edge_number >= reset_fall + HOLD_FROM && edge_number <= reset_rise + HOLD_UNTIL;
  endfunction

  function automatic bit after_hold(input longint edge_number);
    return reset_rise != NEVER && edge_number > reset_rise + HOLD_UNTIL;
  endfunction

  // read stream: one address, the next read raised in the cycle after each response is taken
  bit          read_stream = 1'b0;
  logic [7:0]  read_address = '0;
  bit          read_busy = 1'b0;
  longint      read_accepted = 0;
  longint      stream_start = NEVER;
  longint      last_progress = 0;
  logic [31:0] weight_written = '0;
  int          reads_after = 0;
  int          reads_total = 0;
  longint      latest_before = -NEVER;
  longint      earliest_after = NEVER;

  // write stream to ITERATIONS, and single writes
  bit          write_stream = 1'b0;
  logic [7:0]  write_queue_address [$];
  logic [31:0] write_queue_data [$];
  bit          write_busy = 1'b0;
  int          writes_after = 0;
  int          writes_total = 0;
  logic [3:0]  iterations_next = 4'd1;

  function automatic logic [31:0] read_expected(input longint accepted, output bit known);
    known = 1'b1;
    case (read_address)
      REG_CONFIG: return CONFIG_VALUE;
      REG_STATUS: return 32'd0;
      REG_SLOT_WEIGHT: begin
        if (after_hold(accepted)) begin
          return WEIGHT_RESET;
        end
        if (accepted < reset_fall + HOLD_FROM) begin
          return weight_written;
        end
      end
      default: ;
    endcase
    known = 1'b0;
    return '0;
  endfunction

  task automatic check_read(input longint accepted, input logic [31:0] data, input logic [1:0] response);
    logic [31:0] wanted;
    bit          known;
    if (response !== 2'b00) begin
      fail($sformatf("read accepted at edge %0d answered with rresp %0b", accepted, response));
    end
    wanted = read_expected(accepted, known);
    if ($isunknown(data)) begin
      fail($sformatf("read accepted at edge %0d returned unknown data %08h", accepted, data));
    end else if (known && data !== wanted) begin
      fail($sformatf("read accepted at edge %0d (fall %0d, rise %0d) returned 0x%08h, expected 0x%08h", accepted,
                     reset_fall, reset_rise, data, wanted));
    end else if (!known && data !== weight_written && data !== WEIGHT_RESET) begin
      fail($sformatf("read accepted at edge %0d returned 0x%08h, neither the written 0x%08h nor the reset value",
                     accepted, data, weight_written));
    end
  endtask

  always @(posedge clk_ctrl) begin : master
    longint edge_number;
    edge_number = cycle;

    if (powered && $isunknown({awready_seen, wready_seen, bvalid_seen, arready_seen, rvalid_seen})) begin
      fail("an AXI4-Lite handshake output is unknown");
    end

    // read channels
    if (axil_arvalid && arready_seen === 1'b1) begin
      if (read_busy) begin
        fail("a read was accepted before the previous one was answered");
      end
      if (in_hold(edge_number)) begin
        fail($sformatf("a read was accepted at edge %0d, inside the core reset hold (fall %0d, rise %0d)",
                       edge_number, reset_fall, reset_rise));
      end
      if (after_hold(edge_number)) begin
        reads_after++;
      end

      // closest reads to the reset on either side, for the log
      if (edge_number >= reset_fall && edge_number <= reset_rise && edge_number - reset_fall > latest_before) begin
        latest_before = edge_number - reset_fall;
      end
      if (edge_number > reset_rise && reset_rise != NEVER && edge_number - reset_rise < earliest_after) begin
        earliest_after = edge_number - reset_rise;
      end
      read_busy = 1'b1;
      read_accepted = edge_number;
      axil_arvalid <= #1 1'b0;
    end else if (rvalid_seen === 1'b1 && axil_rready) begin
      if (!read_busy) begin
        fail("read data without a read");
      end else begin
        check_read(read_accepted, rdata_seen, rresp_seen);
      end
      read_busy = 1'b0;
      reads_total++;
      last_progress = edge_number;
      if (read_stream) begin
        axil_araddr <= #1 read_address;
        axil_arvalid <= #1 1'b1;
      end
    end else if (read_stream && !read_busy && !axil_arvalid) begin
      axil_araddr <= #1 read_address;
      axil_arvalid <= #1 1'b1;
      stream_start = edge_number;
      last_progress = edge_number;
    end

    // write channels
    if (awready_seen !== wready_seen) begin
      fail("axil_awready and axil_wready are not high together");
    end
    if (axil_awvalid && axil_wvalid && awready_seen === 1'b1 && wready_seen === 1'b1) begin
      if (write_busy) begin
        fail("a write was accepted before the previous response was taken");
      end
      if (in_hold(edge_number)) begin
        fail($sformatf("a write was accepted at edge %0d, inside the core reset hold (fall %0d, rise %0d)",
                       edge_number, reset_fall, reset_rise));
      end
      if (after_hold(edge_number)) begin
        writes_after++;
      end
      write_busy = 1'b1;
      axil_awvalid <= #1 1'b0;
      axil_wvalid <= #1 1'b0;
    end else if (bvalid_seen === 1'b1 && axil_bready) begin
      if (!write_busy) begin
        fail("write response without a write");
      end
      if (bresp_seen !== 2'b00) begin
        fail($sformatf("write answered with bresp %0b", bresp_seen));
      end
      write_busy = 1'b0;
      writes_total++;
    end else if (!write_busy && !axil_awvalid) begin
      if (write_queue_address.size() > 0) begin
        axil_awaddr <= #1 write_queue_address.pop_front();
        axil_wdata <= #1 write_queue_data.pop_front();
        axil_awvalid <= #1 1'b1;
        axil_wvalid <= #1 1'b1;
      end else if (write_stream) begin
        axil_awaddr <= #1 REG_ITERATIONS;
        axil_wdata <= #1 32'(iterations_next);
        axil_awvalid <= #1 1'b1;
        axil_wvalid <= #1 1'b1;
        iterations_next = (iterations_next == 4'd15) ? 4'd1 : iterations_next + 4'd1;
      end
    end
  end

  task automatic wait_edge(input longint edge_number);
    while (cycle < edge_number) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_idle();
    longint limit;
    limit = cycle + 2 * STALL_LIMIT;
    while (read_stream || read_busy || axil_arvalid || write_busy || axil_awvalid || write_queue_address.size() > 0) begin
      @(posedge clk_ctrl);
      if (cycle > limit) begin
        fail($sformatf("the port did not go idle (last read answered at edge %0d)", last_progress));
        $display("BENCH FAIL: %0d checks failed", errors);
        $finish;
      end
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    write_queue_address.push_back(address);
    write_queue_data.push_back(data);
    wait_idle();
  endtask

  // one core reset against a running read stream
  int trials = 0;

  task automatic trial(input logic [7:0] address, input int length, input int offset, input bit with_writes);
    trial_address = address;
    trial_length = length;
    trial_offset = offset;
    trial_writes = with_writes;
    reset_fall = NEVER;
    reset_rise = NEVER;
    reads_after = 0;
    writes_after = 0;

    // a weight other than the reset value, new for each trial
    weight_written = 32'(8'h40 + 8'(trials % 128));
    write_register(REG_SLOT_WEIGHT, weight_written);

    read_address = address;
    stream_start = NEVER;
    read_stream = 1'b1;
    write_stream = with_writes;
    while (stream_start == NEVER) begin
      @(posedge clk_core);
    end

    wait_edge(stream_start + LEAD_CYCLES + offset);
    reset_fall = cycle;
    rst_core_n <= #1 1'b0;
    wait_edge(reset_fall + length);
    reset_rise = cycle;
    rst_core_n <= #1 1'b1;

    wait_edge(reset_rise + 2 * READ_ON_CTRL_CYCLES);
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("reads stopped at edge %0d", last_progress));
    end
    read_stream = 1'b0;
    write_stream = 1'b0;
    wait_idle();

    if (reads_after < MIN_READS_AFTER) begin
      fail($sformatf("%0d reads completed after the reset, expected at least %0d", reads_after, MIN_READS_AFTER));
    end
    if (with_writes && writes_after == 0) begin
      fail("no write was accepted after the reset");
    end
    trials++;
  endtask

  // both resets assert after the start, so that registers on gated clocks also see a reset edge
  task automatic power_on();
    repeat (4) @(posedge clk_core);
    rst_core_n <= #1 1'b0;
    rst_ctrl_n <= #1 1'b0;
    repeat (12) @(posedge clk_core);
    rst_core_n <= #1 1'b1;
    rst_ctrl_n <= #1 1'b1;
    repeat (8) @(posedge clk_core);
    powered = 1'b1;
  endtask

  localparam int LENGTHS [4] = '{4, 5, 100, 1000};

  initial begin
    logic [7:0] addresses [3];
    addresses = '{REG_CONFIG, REG_SLOT_WEIGHT, REG_STATUS};

    power_on();

    foreach (addresses[a]) begin
      foreach (LENGTHS[l]) begin
        for (int offset = 0; offset < OFFSETS; offset++) begin
          trial(addresses[a], LENGTHS[l], offset, 1'b0);
        end
      end
    end

    // writes to ITERATIONS run alongside the reads
    for (int l = 0; l < 3; l++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        trial(REG_SLOT_WEIGHT, LENGTHS[l], offset, 1'b1);
      end
    end

    $display("%0d trials, %0d reads, %0d writes, %0d failures", trials, reads_total, writes_total, errors);
    $display("reads accepted up to %0d edges after the fall and again from %0d edges after the rise", latest_before,
             earliest_after);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
