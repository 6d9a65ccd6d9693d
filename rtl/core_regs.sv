module core_regs
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  output logic        core_ready,
  input  logic        reg_wr_valid,
  input  logic [5:0]  reg_wr_addr,
  input  logic [31:0] reg_wr_data,
  input  logic [3:0]  reg_wr_strb,
  input  logic [5:0]  reg_rd_addr,
  output logic [31:0] reg_rd_data,

  output logic [27:0] cfg_slot_width,
  output logic [4:0]  cfg_phase_shift,
  output logic [4:0]  cfg_rate_shift,
  output logic [4:0]  cfg_marker_threshold,
  output logic [3:0]  cfg_flywheel_limit,
  output logic        cfg_restart,
  output logic [3:0]  cfg_iterations,
  output logic [7:0]  cfg_slot_weight,

  input  logic [1:0]  trk_state,
  input  logic [27:0] trk_slot_width,
  input  logic        decoder_busy,
  input  logic        frame_stalled,
  input  logic [31:0] cnt_tags,
  input  logic [31:0] cnt_markers_found,
  input  logic [31:0] cnt_markers_missed,
  input  logic [31:0] cnt_lock_losses,
  input  logic [31:0] cnt_periods,
  input  logic [31:0] cnt_overruns,
  input  logic [31:0] cnt_decoded,
  input  logic [31:0] cnt_truncations,
  input  logic [31:0] cnt_dropped,
  input  logic [31:0] decode_cycles_last,
  input  logic [31:0] decode_cycles_max,
  input  logic [31:0] cnt_frames,
  input  logic [31:0] cnt_crc_errors,
  input  logic [31:0] cnt_placeholders
);

  // word addresses
  localparam logic [5:0] CONFIG_ADDR = 6'h00;
  localparam logic [5:0] CONTROL_ADDR = 6'h01;
  localparam logic [5:0] SLOT_WIDTH_ADDR = 6'h02;
  localparam logic [5:0] LOOP_ADDR = 6'h03;
  localparam logic [5:0] MARKER_ADDR = 6'h04;
  localparam logic [5:0] ITERATIONS_ADDR = 6'h05;
  localparam logic [5:0] SLOT_WEIGHT_ADDR = 6'h06;
  localparam logic [5:0] STATUS_ADDR = 6'h08;
  localparam logic [5:0] RATE_ADDR = 6'h09;
  localparam logic [5:0] TAGS_ADDR = 6'h0A;
  localparam logic [5:0] MARKERS_FOUND_ADDR = 6'h0B;
  localparam logic [5:0] MARKERS_MISSED_ADDR = 6'h0C;
  localparam logic [5:0] LOCK_LOSSES_ADDR = 6'h0D;
  localparam logic [5:0] PERIODS_ADDR = 6'h0E;
  localparam logic [5:0] OVERRUNS_ADDR = 6'h0F;
  localparam logic [5:0] DECODED_ADDR = 6'h10;
  localparam logic [5:0] TRUNCATED_ADDR = 6'h11;
  localparam logic [5:0] DROPPED_ADDR = 6'h12;
  localparam logic [5:0] DECODE_LAST_ADDR = 6'h13;
  localparam logic [5:0] DECODE_MAX_ADDR = 6'h14;
  localparam logic [5:0] FRAMES_ADDR = 6'h15;
  localparam logic [5:0] CRC_ERRORS_ADDR = 6'h16;
  localparam logic [5:0] PLACEHOLDERS_ADDR = 6'h17;

  // act on the first core cycle of each write strobe. The detector resets to 1, so that a strobe still high
  // when the core leaves reset is not taken as a new write.
  logic write_seen;
  logic write;

  assign write = reg_wr_valid & ~write_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      write_seen <= 1'b1;
      cfg_restart <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      write_seen <= reg_wr_valid;
      cfg_restart <= write & (reg_wr_addr == CONTROL_ADDR) & reg_wr_strb[0] & reg_wr_data[0];
    end
  end

  // settings
  logic settings_write;
  logic settings_clk;

  assign settings_write = write & (reg_wr_addr inside {SLOT_WIDTH_ADDR, LOOP_ADDR, MARKER_ADDR, ITERATIONS_ADDR,
                                                        SLOT_WEIGHT_ADDR});

  // the gate stays open until the core is ready, so that a simulation that starts with the reset already
  // asserted, and so sees no reset edge, still clocks the reset values in
  clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (settings_write | ~core_ready),
    .test_en   (test_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_slot_width <= SLOT_WIDTH_RESET;
      cfg_phase_shift <= PHASE_SHIFT_RESET;
      cfg_rate_shift <= RATE_SHIFT_RESET;
      cfg_marker_threshold <= MARKER_THRESHOLD_RESET;
      cfg_flywheel_limit <= FLYWHEEL_LIMIT_RESET;
      cfg_iterations <= ITERATIONS_RESET;
      cfg_slot_weight <= SLOT_WEIGHT_RESET;
    end else if (write) begin
      case (reg_wr_addr)
        SLOT_WIDTH_ADDR: begin
          if (reg_wr_strb[0]) begin
            cfg_slot_width[7:0] <= reg_wr_data[7:0];
          end
          if (reg_wr_strb[1]) begin
            cfg_slot_width[15:8] <= reg_wr_data[15:8];
          end
          if (reg_wr_strb[2]) begin
            cfg_slot_width[23:16] <= reg_wr_data[23:16];
          end
          if (reg_wr_strb[3]) begin
            cfg_slot_width[27:24] <= reg_wr_data[27:24];
          end
        end
        LOOP_ADDR: begin
          if (reg_wr_strb[0]) begin
            cfg_phase_shift <= reg_wr_data[4:0];
          end
          if (reg_wr_strb[1]) begin
            cfg_rate_shift <= reg_wr_data[12:8];
          end
        end
        MARKER_ADDR: begin
          if (reg_wr_strb[0]) begin
            cfg_marker_threshold <= reg_wr_data[4:0];
          end
          if (reg_wr_strb[1]) begin
            cfg_flywheel_limit <= reg_wr_data[11:8];
          end
        end
        ITERATIONS_ADDR: begin
          if (reg_wr_strb[0]) begin
            cfg_iterations <= reg_wr_data[3:0];
          end
        end
        SLOT_WEIGHT_ADDR: begin
          if (reg_wr_strb[0]) begin
            cfg_slot_weight <= reg_wr_data[7:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // read data follows the read address one cycle later
  logic [31:0] read_value;

  always_comb begin
    case (reg_rd_addr)
      CONFIG_ADDR:         read_value = {DEVICE_ID, 16'(ENGINES)};
      SLOT_WIDTH_ADDR:     read_value = {4'd0, cfg_slot_width};
      LOOP_ADDR:           read_value = {19'd0, cfg_rate_shift, 3'd0, cfg_phase_shift};
      MARKER_ADDR:         read_value = {20'd0, cfg_flywheel_limit, 3'd0, cfg_marker_threshold};
      ITERATIONS_ADDR:     read_value = {28'd0, cfg_iterations};
      SLOT_WEIGHT_ADDR:    read_value = {24'd0, cfg_slot_weight};
      STATUS_ADDR:         read_value = {26'd0, frame_stalled, decoder_busy, 2'd0, trk_state};
      RATE_ADDR:           read_value = {4'd0, trk_slot_width};
      TAGS_ADDR:           read_value = cnt_tags;
      MARKERS_FOUND_ADDR:  read_value = cnt_markers_found;
      MARKERS_MISSED_ADDR: read_value = cnt_markers_missed;
      LOCK_LOSSES_ADDR:    read_value = cnt_lock_losses;
      PERIODS_ADDR:        read_value = cnt_periods;
      OVERRUNS_ADDR:       read_value = cnt_overruns;
      DECODED_ADDR:        read_value = cnt_decoded;
      TRUNCATED_ADDR:      read_value = cnt_truncations;
      DROPPED_ADDR:        read_value = cnt_dropped;
      DECODE_LAST_ADDR:    read_value = decode_cycles_last;
      DECODE_MAX_ADDR:     read_value = decode_cycles_max;
      FRAMES_ADDR:         read_value = cnt_frames;
      CRC_ERRORS_ADDR:     read_value = cnt_crc_errors;
      PLACEHOLDERS_ADDR:   read_value = cnt_placeholders;
      default:        read_value = '0;
    endcase
  end

  // Read data has no reset and loads only while the core runs, so that a read taken just before a core reset
  // returns the value sampled before it.
  always_ff @(posedge clk) begin
    if (core_ready) begin
      reg_rd_data <= read_value;
    end
  end

endmodule
