package scppm_pkg;

  // decoder engines, chosen at build time: 1 by default (the released block, whose rated input rate is halved,
  // since one engine came nearest the planned cell count), or SCPPM_ENGINES=2 for the two-engine derivative
`ifdef SCPPM_ENGINES
  localparam int ENGINES = `SCPPM_ENGINES;
`else
  localparam int ENGINES = 1;
`endif

  // signal format
  localparam int SLOTS_PER_SYMBOL = 20;
  localparam int DATA_SLOTS = 16;
  localparam int MARKER_SYMBOLS = 24;
  localparam int CODEWORD_SYMBOLS = 3780;
  localparam int CODED_BITS = 15120;
  localparam int INFO_BITS = 7560;
  localparam int USER_BITS = 7526;
  localparam int FRAME_BEATS = 236;

  // channel interleaver
  localparam int BRANCHES = 8;
  localparam int BRANCH_STEP = 144;

  // tags reach the port at most this many cycles after the cycle that bits 31:13 name
  localparam int TAG_LATENCY_MAX = 32;

  // codeword buffer read latency, request to data
  localparam int CB_READ_LATENCY = 3;

  // register reset values
  // the rated slot width: 60,000 cycles a codeword with two engines, 120,000 with one
  localparam logic [27:0] SLOT_WIDTH_RESET = (ENGINES == 1) ? 28'd3307811 : 28'd1653905;
  localparam logic [4:0] PHASE_SHIFT_RESET = 5'd4;
  localparam logic [4:0] RATE_SHIFT_RESET = 5'd16;
  localparam logic [4:0] MARKER_THRESHOLD_RESET = 5'd18;
  localparam logic [3:0] FLYWHEEL_LIMIT_RESET = 4'd4;
  localparam logic [3:0] ITERATIONS_RESET = 4'd6;
  localparam logic [7:0] SLOT_WEIGHT_RESET = 8'd24;
  localparam logic [15:0] DEVICE_ID = 16'h5C50;

  // marker: one PPM value a symbol; odd codewords use each value plus 8, mod 16
  localparam logic [3:0] MARKER [MARKER_SYMBOLS] = '{
    4'd11, 4'd12, 4'd12, 4'd6, 4'd9, 4'd15, 4'd9, 4'd13,
    4'd13, 4'd14, 4'd4, 4'd7, 4'd2, 4'd6, 4'd0, 4'd14,
    4'd3, 4'd14, 4'd6, 4'd3, 4'd5, 4'd5, 4'd8, 4'd6
  };

endpackage
