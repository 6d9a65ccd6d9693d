module slot_tracker
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic [63:0] tag_time,
  input  logic [1:0]  tag_valid,

  input  logic [27:0] cfg_slot_width,
  input  logic [4:0]  cfg_phase_shift,
  input  logic [4:0]  cfg_rate_shift,
  input  logic [4:0]  cfg_marker_threshold,
  input  logic [3:0]  cfg_flywheel_limit,
  input  logic        cfg_restart,

  output logic        per_start,
  output logic        per_odd,
  output logic        per_search,
  output logic        sym_valid,
  output logic [15:0] sym_flags,

  output logic [1:0]  trk_state,
  output logic [27:0] trk_slot_width,
  output logic [31:0] cnt_tags,
  output logic [31:0] cnt_markers_found,
  output logic [31:0] cnt_markers_missed,
  output logic [31:0] cnt_lock_losses,
  output logic [31:0] cnt_periods
);

  // a slot closes this many cycles after its end, when no tag of it can still arrive
  localparam int CLOSE_DELAY = TAG_LATENCY_MAX + 6;

  // cycles from the tag register to the slot phase register, and the specification's limit
  localparam int LOOP_LATENCY = 6;
  localparam int LOOP_LATENCY_LIMIT = 6;

  // input registers and time base
  logic [31:0] tag0;
  logic [31:0] tag1;
  logic [1:0]  tag_taken;
  logic [18:0] now;
  logic        seat;
  logic [5:0]  jump;
  logic [12:0] seat_fraction;

  tag_input u_tag_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .tag_time      (tag_time),
    .tag_valid     (tag_valid),
    .tag0          (tag0),
    .tag1          (tag1),
    .valid         (tag_taken),
    .now           (now),
    .seat          (seat),
    .jump          (jump),
    .seat_fraction (seat_fraction)
  );

  // settings, taken at each period start and each search start
  logic        settings_due;
  logic        settings_load;
  logic        period_begin;
  logic        search_begin;
  logic [4:0]  phase_shift;
  logic [4:0]  rate_shift;
  logic [4:0]  threshold;
  logic [3:0]  flywheel_limit;

  assign settings_load = settings_due || period_begin || search_begin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_due <= 1'b1;
      phase_shift <= PHASE_SHIFT_RESET;
      rate_shift <= RATE_SHIFT_RESET;
      threshold <= MARKER_THRESHOLD_RESET;
      flywheel_limit <= FLYWHEEL_LIMIT_RESET;
    end else begin
      settings_due <= 1'b0;
      if (settings_load) begin
        phase_shift <= cfg_phase_shift;
        rate_shift <= cfg_rate_shift;
        threshold <= cfg_marker_threshold;
        flywheel_limit <= cfg_flywheel_limit;
      end
    end
  end

  // binning, one lane a tag
  logic signed [29:0] slack;
  logic [27:0]        width;
  logic [19:0]        width_whole;
  logic [21:0]        width_triple;
  logic [5:0]         oldest;
  logic [1:0]         lane_ready;
  logic [1:0]         lane_hit;
  logic [18:0]        lane_remainder [2];
  logic [5:0]         lane_slot [2];

  tag_binner #(.CLOSE_DELAY(CLOSE_DELAY)) u_binner0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .take         (tag_taken[0] && !seat),
    .tag          (tag0),
    .now          (now),
    .slack        (slack),
    .width_whole  (width_whole),
    .width_triple (width_triple),
    .oldest       (oldest),
    .ready        (lane_ready[0]),
    .hit          (lane_hit[0]),
    .remainder    (lane_remainder[0]),
    .slot         (lane_slot[0])
  );

  tag_binner #(.CLOSE_DELAY(CLOSE_DELAY)) u_binner1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .take         (tag_taken[1] && !seat),
    .tag          (tag1),
    .now          (now),
    .slack        (slack),
    .width_whole  (width_whole),
    .width_triple (width_triple),
    .oldest       (oldest),
    .ready        (lane_ready[1]),
    .hit          (lane_hit[1]),
    .remainder    (lane_remainder[1]),
    .slot         (lane_slot[1])
  );

  // loop filter
  logic signed [31:0] phase_correction;
  logic signed [31:0] rate_correction;

  slot_loop_filter u_loop_filter (
    .clk              (clk),
    .rst_n            (rst_n),
    .width            (width),
    .phase_shift      (phase_shift),
    .rate_shift       (rate_shift),
    .hit0             (lane_hit[0]),
    .remainder0       (lane_remainder[0]),
    .hit1             (lane_hit[1]),
    .remainder1       (lane_remainder[1]),
    .phase_correction (phase_correction),
    .rate_correction  (rate_correction)
  );

  // slot oscillator
  logic [1:0] closed_count;
  logic [1:0] closed_flags;

  slot_nco #(.CLOSE_DELAY(CLOSE_DELAY)) u_nco (
    .clk              (clk),
    .rst_n            (rst_n),
    .seat             (seat),
    .jump             (jump),
    .seat_fraction    (seat_fraction),
    .load_width       (settings_due || search_begin),
    .slot_width       (cfg_slot_width),
    .phase_correction (phase_correction),
    .rate_correction  (rate_correction),
    .hit0             (lane_hit[0]),
    .slot0            (lane_slot[0]),
    .hit1             (lane_hit[1]),
    .slot1            (lane_slot[1]),
    .slack            (slack),
    .width            (width),
    .width_whole      (width_whole),
    .width_triple     (width_triple),
    .oldest           (oldest),
    .closed_count     (closed_count),
    .closed_flags     (closed_flags)
  );

  assign trk_slot_width = width;

  // the loop closes within the specification's limit: four binning stages, the filter register, then the phase register
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, LOOP_LATENCY - 2) |-> lane_ready[0] == $past(tag_taken[0] && !seat, LOOP_LATENCY - 2));
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, LOOP_LATENCY - 2) |-> lane_ready[1] == $past(tag_taken[1] && !seat, LOOP_LATENCY - 2));
  assert property (@(posedge clk) disable iff (!rst_n)
    phase_correction != '0 || rate_correction != '0 |-> $past(lane_hit != '0));
  assert property (@(posedge clk) LOOP_LATENCY <= LOOP_LATENCY_LIMIT);

  // marker correlation
  logic [1:0] slot_count;
  logic [1:0] slot_flags;
  logic [1:0] even_match;
  logic [1:0] odd_match;

  marker_correlator u_correlator (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .closed_count (closed_count),
    .closed_flags (closed_flags),
    .threshold    (threshold),
    .slot_count   (slot_count),
    .slot_flags   (slot_flags),
    .even_match   (even_match),
    .odd_match    (odd_match)
  );

  // symbols, periods and sync states
  logic        marker_found;
  logic        marker_missed;
  logic        lock_lost;
  logic [1:0]  search_requests;
  logic        final_request;
  logic        final_odd;
  logic        symbol_done;
  logic [15:0] symbol_flags;

  slot_framer u_framer (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart         (cfg_restart),
    .flywheel_limit  (flywheel_limit),
    .slot_count      (slot_count),
    .slot_flags      (slot_flags),
    .even_match      (even_match),
    .odd_match       (odd_match),
    .state           (trk_state),
    .period_begin    (period_begin),
    .search_begin    (search_begin),
    .marker_found    (marker_found),
    .marker_missed   (marker_missed),
    .lock_lost       (lock_lost),
    .search_requests (search_requests),
    .final_request   (final_request),
    .final_odd       (final_odd),
    .symbol_done     (symbol_done),
    .symbol_flags    (symbol_flags)
  );

  period_output u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .search_requests (search_requests),
    .final_request   (final_request),
    .final_odd       (final_odd),
    .symbol_done     (symbol_done),
    .symbol_flags    (symbol_flags),
    .per_start       (per_start),
    .per_odd         (per_odd),
    .per_search      (per_search),
    .sym_valid       (sym_valid),
    .sym_flags       (sym_flags)
  );

  // event counters
  tracker_counter u_count_tags (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .increment (2'(tag_taken[0]) + 2'(tag_taken[1])),
    .count     (cnt_tags)
  );

  tracker_counter u_count_found (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .increment ({1'b0, marker_found}),
    .count     (cnt_markers_found)
  );

  tracker_counter u_count_missed (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .increment ({1'b0, marker_missed}),
    .count     (cnt_markers_missed)
  );

  tracker_counter u_count_losses (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .increment ({1'b0, lock_lost}),
    .count     (cnt_lock_losses)
  );

  tracker_counter u_count_periods (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .increment ({1'b0, per_start}),
    .count     (cnt_periods)
  );

endmodule
