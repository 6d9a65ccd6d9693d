module slot_tracker_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import scppm_pkg::*;

  localparam int PERIOD_SYMBOLS = MARKER_SYMBOLS + CODEWORD_SYMBOLS;
  localparam int PERIOD_SLOTS = PERIOD_SYMBOLS * SLOTS_PER_SYMBOL;
  localparam int MARKER_SLOTS = MARKER_SYMBOLS * SLOTS_PER_SYMBOL;
  localparam int RING = 4;
  localparam longint CYCLE_UNITS = 8192;
  localparam real DETECTION = 0.9;
  localparam real BACKGROUND = 0.0005;
  localparam real PULSE_WIDTH = 0.5;
  localparam real EDGE_ZONE = 0.12;

  // full rate, 6,460.57 tag units a slot, and a rate near the limit of two slots a cycle, 4,200 tag units
  localparam logic [27:0] FULL_RATE_WIDTH = 28'h019_3C91;
  localparam logic [27:0] NEAR_LIMIT_WIDTH = 28'h010_6800;

  // marker distances after a restarted period's last slot
  localparam int RESTART_DISTANCES = 24;

  // the tag time wraps a few thousand cycles into every run
  localparam longint START_CYCLE = 521000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  logic [63:0] tag_time = '0;
  logic [1:0]  tag_valid = '0;
  logic [27:0] cfg_slot_width = SLOT_WIDTH_RESET;
  logic [4:0]  cfg_phase_shift = 5'd4;
  logic [4:0]  cfg_rate_shift = 5'd16;
  logic [4:0]  cfg_marker_threshold = MARKER_THRESHOLD_RESET;
  logic [3:0]  cfg_flywheel_limit = FLYWHEEL_LIMIT_RESET;
  logic        cfg_restart = 1'b0;
  logic        per_start;
  logic        per_odd;
  logic        per_search;
  logic        sym_valid;
  logic [15:0] sym_flags;
  logic [1:0]  trk_state;
  logic [27:0] trk_slot_width;
  logic [31:0] cnt_tags;
  logic [31:0] cnt_markers_found;
  logic [31:0] cnt_markers_missed;
  logic [31:0] cnt_lock_losses;
  logic [31:0] cnt_periods;

  slot_tracker dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_en              (1'b0),
    .tag_time             (tag_time),
    .tag_valid            (tag_valid),
    .cfg_slot_width       (cfg_slot_width),
    .cfg_phase_shift      (cfg_phase_shift),
    .cfg_rate_shift       (cfg_rate_shift),
    .cfg_marker_threshold (cfg_marker_threshold),
    .cfg_flywheel_limit   (cfg_flywheel_limit),
    .cfg_restart          (cfg_restart),
    .per_start            (per_start),
    .per_odd              (per_odd),
    .per_search           (per_search),
    .sym_valid            (sym_valid),
    .sym_flags            (sym_flags),
    .trk_state            (trk_state),
    .trk_slot_width       (trk_slot_width),
    .cnt_tags             (cnt_tags),
    .cnt_markers_found    (cnt_markers_found),
    .cnt_markers_missed   (cnt_markers_missed),
    .cnt_lock_losses      (cnt_lock_losses),
    .cnt_periods          (cnt_periods)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at tag cycle %0d: %s", tagger_cycle, message);
  endfunction

  // random numbers, the same in every simulator
  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'd2685821657736338717;
  endfunction

  function automatic real uniform();
    return real'(next_random() >> 11) / 9007199254740992.0;
  endfunction

  function automatic longint unsigned mix(input longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // transmitted stream
  string  test_name = "nominal";
  int     seed = 1;
  real    rate_ppm = 0.0;
  real    slot_units;
  real    time_origin;
  longint first_codeword;
  longint next_slot;
  longint fade_begin = -1;
  longint fade_end = -1;
  longint blank_begin = -1;
  longint blank_end = -1;
  longint shift_cycle = -1;
  real    shift_periods = 0.0;
  bit     unchecked = 1'b0;
  logic [27:0] nominal_width = SLOT_WIDTH_RESET;
  bit     markers_whole = 1'b0;

  logic [15:0] expect_sure [RING][CODEWORD_SYMBOLS];
  logic [15:0] expect_maybe [RING][CODEWORD_SYMBOLS];

  function automatic logic [3:0] symbol_value(input longint codeword, input int symbol);
    if (symbol < MARKER_SYMBOLS) begin
      return MARKER[symbol] ^ {codeword[0], 3'b000};
    end
    return 4'(mix(longint'(seed) * 64'd1000003 + codeword * 64'd4096 + longint'(symbol)));
  endfunction

  function automatic real slot_start(input longint slot);
    return time_origin + real'(slot) * slot_units;
  endfunction

  function automatic longint cycle_of(input real when);
    return longint'($floor(when / real'(CYCLE_UNITS)));
  endfunction

  function automatic real codeword_start(input longint codeword);
    return slot_start(codeword * PERIOD_SLOTS);
  endfunction

  function automatic void note(input longint slot, input bit sure);
    longint codeword;
    int     position;
    int     symbol;
    int     index;
    codeword = slot / PERIOD_SLOTS;
    position = int'(slot % PERIOD_SLOTS);
    symbol = position / SLOTS_PER_SYMBOL;
    index = position % SLOTS_PER_SYMBOL;
    if (symbol >= MARKER_SYMBOLS && index < DATA_SLOTS) begin
      if (sure) begin
        expect_sure[codeword % RING][symbol - MARKER_SYMBOLS][index] = 1'b1;
      end else begin
        expect_maybe[codeword % RING][symbol - MARKER_SYMBOLS][index] = 1'b1;
      end
    end
  endfunction

  // tags waiting for delivery, in time order
  longint tag_queue_time [$];
  longint tag_queue_due [$];
  longint last_due = 0;
  int     last_due_count = 0;
  longint tags_sent = 0;
  longint tagger_cycle = START_CYCLE;
  bit     tags_held = 1'b0;

  // Near the rate limit a tag must be at least eight cycles older than the time base to fall within the 64
  // slots that can be placed, so those runs deliver the first tag at once, which seats the time base on the
  // tagger, and every later tag eight or more cycles late.
  int     tag_delay_min = 0;
  bit     seat_fresh = 1'b0;

  function automatic void push_tag(input real when);
    longint units;
    longint cycle;
    longint due;
    units = longint'($floor(when));
    cycle = units / CYCLE_UNITS;
    due = cycle + tag_delay_min + longint'(next_random() % (TAG_LATENCY_MAX + 1 - tag_delay_min));
    if (seat_fresh && tag_queue_due.size() == 0 && last_due == 0) begin
      due = cycle;
    end
    if (due < tagger_cycle) begin
      due = tagger_cycle;
    end
    if (due < last_due) begin
      due = last_due;
    end
    if (due == last_due && last_due_count == 2) begin
      due++;
    end
    if (due > cycle + TAG_LATENCY_MAX) begin
      fail("tag generator cannot keep the latency bound");
    end
    if (due == last_due) begin
      last_due_count++;
    end else begin
      last_due = due;
      last_due_count = 1;
    end
    tag_queue_time.push_back(units);
    tag_queue_due.push_back(due);
  endfunction

  function automatic bit inside_window(input longint cycle, input longint first, input longint last);
    return first >= 0 && cycle >= first && cycle < last;
  endfunction

  function automatic void generate_slot(input longint slot);
    longint codeword;
    int     position;
    int     symbol;
    int     index;
    real    start;
    longint cycle;
    bit     signal;
    bit     background;
    real    signal_time;
    real    background_place;
    logic [3:0] value;

    codeword = slot / PERIOD_SLOTS;
    position = int'(slot % PERIOD_SLOTS);
    symbol = position / SLOTS_PER_SYMBOL;
    index = position % SLOTS_PER_SYMBOL;
    if (position == 0) begin
      for (int s = 0; s < CODEWORD_SYMBOLS; s++) begin
        expect_sure[codeword % RING][s] = '0;
        expect_maybe[codeword % RING][s] = '0;
      end
    end
    value = symbol_value(codeword, symbol);
    start = slot_start(slot);
    cycle = longint'($floor(start / real'(CYCLE_UNITS)));

    // narrow pulse about the slot centre
    signal = 1'b0;
    if (index < DATA_SLOTS && index == int'(value) && !inside_window(cycle, fade_begin, fade_end)
        && !inside_window(cycle, blank_begin, blank_end)) begin
      signal = uniform() < DETECTION;
      // the fade run sends every other marker pulse, so that only the fade can cost a marker
      if (test_name == "fade" && symbol < MARKER_SYMBOLS) begin
        signal = 1'b1;
      end
      if (markers_whole && symbol < MARKER_SYMBOLS) begin
        signal = 1'b1;
      end
    end
    signal_time = start + slot_units * (0.5 + PULSE_WIDTH * (uniform() - 0.5));

    // background anywhere in the slot
    background = !inside_window(cycle, blank_begin, blank_end) && uniform() < BACKGROUND;
    background_place = uniform();

    if (signal) begin
      note(slot, 1'b1);
    end
    if (background) begin
      if (background_place < EDGE_ZONE) begin
        note(slot, 1'b0);
        note(slot - 1, 1'b0);
      end else if (background_place > 1.0 - EDGE_ZONE) begin
        note(slot, 1'b0);
        note(slot + 1, 1'b0);
      end else begin
        note(slot, 1'b1);
      end
    end

    if (background && (!signal || background_place * slot_units < signal_time - start)) begin
      push_tag(start + background_place * slot_units);
      background = 1'b0;
    end
    if (signal) begin
      push_tag(signal_time);
    end
    if (background) begin
      push_tag(start + background_place * slot_units);
    end
  endfunction

  // tags at the port
  task automatic drive_tags();
    longint horizon;
    tagger_cycle++;

    // the transmitter's timing moves while the detector is blanked
    if (tagger_cycle == shift_cycle) begin
      time_origin = time_origin + shift_periods * slot_units * real'(PERIOD_SLOTS);
      unchecked = 1'b1;
      while (slot_start(next_slot) < real'(tagger_cycle * CYCLE_UNITS)) begin
        next_slot++;
      end
    end
    horizon = (tagger_cycle + 1) * CYCLE_UNITS;
    while (slot_start(next_slot) < real'(horizon)) begin
      generate_slot(next_slot);
      next_slot++;
    end
    tag_valid = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (!tags_held && tag_queue_due.size() > 0 && tag_queue_due[0] <= tagger_cycle) begin
        tag_time[32 * lane +: 32] = tag_queue_time[0][31:0];
        tag_valid[lane] = rst_n;
        if (rst_n) begin
          tags_sent++;
        end
        void'(tag_queue_time.pop_front());
        void'(tag_queue_due.pop_front());
      end
    end
  endtask

  // output checks
  int     starts = 0;
  int     search_starts = 0;
  int     locked_starts = 0;
  bit     last_odd = 1'b1;
  bit     carrying = 1'b0;
  longint carried_codeword = 0;
  int     symbol_index = 0;
  int     mismatches = 0;
  int     period_mismatches = 0;
  int     worst_period_mismatches = 0;
  longint symbols_checked = 0;
  bit     have_offset = 1'b0;
  longint frame_offset = 0;
  longint last_event = -100;
  longint last_symbol = -100;
  longint locked_cycle = -1;
  longint locked_codeword = -1;
  int     mismatch_limit = 0;
  longint latency_min = 1000;
  longint latency_max = -1000;

  function automatic longint codeword_now();
    real elapsed;
    elapsed = real'(tagger_cycle * CYCLE_UNITS) - time_origin;
    return longint'($floor(elapsed / (slot_units * real'(PERIOD_SLOTS))));
  endfunction

  task automatic close_period();
    if (carrying && symbol_index != CODEWORD_SYMBOLS) begin
      fail($sformatf("period of codeword %0d carried %0d symbols", carried_codeword, symbol_index));
    end
    if (carrying && period_mismatches > worst_period_mismatches) begin
      worst_period_mismatches = period_mismatches;
    end
    carrying = 1'b0;
  endtask

  task automatic check_outputs();
    if (rst_n && per_start) begin
      if (per_odd == last_odd) begin
        fail("period parity did not alternate");
      end
      last_odd = per_odd;
      if (tagger_cycle - last_event < 4) begin
        fail("period start too close to the last output event");
      end
      last_event = tagger_cycle;
      close_period();
      starts++;
      if (per_search) begin
        search_starts++;
      end else begin
        locked_starts++;
        carried_codeword = codeword_now();

        // a flywheel period that spans a move of the transmitter's timing belongs to no codeword of the new timing
        unchecked = inside_window(tagger_cycle, shift_cycle, blank_end);
        if (!unchecked) begin
          if (per_odd != carried_codeword[0]) begin
            fail($sformatf("codeword %0d started with parity %0d", carried_codeword, per_odd));
          end
          if (have_offset && frame_offset != longint'(starts) - carried_codeword) begin
            fail($sformatf("frame count lost alignment: offset %0d, was %0d", longint'(starts) - carried_codeword,
                           frame_offset));
          end
          frame_offset = longint'(starts) - carried_codeword;
          have_offset = 1'b1;
        end
        locked_cycle = tagger_cycle;
        locked_codeword = carried_codeword;
        carrying = 1'b1;
        symbol_index = 0;
        period_mismatches = 0;
      end
    end
    if (rst_n && sym_valid) begin
      logic [15:0] sure;
      logic [15:0] maybe;
      real         finish;
      longint      latency;
      if (per_start) begin
        fail("symbol in the cycle of a period start");
      end
      if (tagger_cycle - last_symbol < 4) begin
        fail("symbols closer than 4 cycles");
      end
      if (tagger_cycle - last_event < 4) begin
        fail("symbol too close to a period start");
      end
      last_symbol = tagger_cycle;
      if (!carrying || symbol_index >= CODEWORD_SYMBOLS) begin
        fail("symbol outside a period that carries symbols");
      end else if (!unchecked) begin
        sure = expect_sure[carried_codeword % RING][symbol_index];
        maybe = expect_maybe[carried_codeword % RING][symbol_index];
        if (((sym_flags ^ sure) & ~maybe) != '0) begin
          mismatches++;
          period_mismatches++;
          if (mismatches <= 5) begin
            $display("note: codeword %0d symbol %0d flags %04h expected %04h (either %04h)", carried_codeword,
                     symbol_index, sym_flags, sure, maybe);
          end
        end
        finish = codeword_start(carried_codeword)
                 + slot_units * real'((MARKER_SYMBOLS + symbol_index) * SLOTS_PER_SYMBOL + DATA_SLOTS);
        latency = tagger_cycle - longint'($floor(finish / real'(CYCLE_UNITS)));

        // the oscillator runs free without signal, so the latency holds only where the loop is tracking
        if (!inside_window(cycle_of(finish), fade_begin, fade_end + 5000)
            && !inside_window(cycle_of(finish), blank_begin, blank_end + 5000)) begin
          if (latency < latency_min) begin
            latency_min = latency;
          end
          if (latency > latency_max) begin
            latency_max = latency;
          end
        end
        symbols_checked++;
      end
      symbol_index++;
    end
  endtask

  // state history
  int     lock_entries = 0;
  int     flywheel_entries = 0;
  int     search_entries = 0;
  logic [1:0] last_state = 2'd0;

  task automatic follow_state();
    if (rst_n && trk_state != last_state) begin
      $display("state %0d -> %0d at tag cycle %0d (codeword %0d)", last_state, trk_state, tagger_cycle, codeword_now());
      case (trk_state)
        2'd0: search_entries++;
        2'd1: lock_entries++;
        2'd2: flywheel_entries++;
        default: fail("state out of range");
      endcase
      last_state = trk_state;
    end
  endtask

  // output rule: period starts four cycles apart and four cycles clear of every symbol, and a period carries
  // all its 3,780 symbols, or none while searching
  longint output_cycle = 0;
  longint rule_start = -100;
  longint rule_symbol = -100;
  bit     rule_open = 1'b0;
  bit     rule_searching = 1'b0;
  longint rule_period_start = 0;
  int     rule_symbols = 0;
  int     rule_periods = 0;
  int     burst_length = 0;
  int     longest_burst = 0;
  longint closest_starts = 1000;
  longint closest_after_symbol = 1000;
  longint closest_first_symbol = 1000;

  function automatic void close_rule_period(input bit last);
    if (!rule_open) begin
      return;
    end
    // extra symbols were reported as they came; the last period of a run may be cut short
    if (!rule_searching && !last && rule_symbols < CODEWORD_SYMBOLS) begin
      fail($sformatf("output rule: period started at output cycle %0d carried %0d symbols", rule_period_start,
                     rule_symbols));
    end
    rule_open = 1'b0;
  endfunction

  always @(negedge clk) begin : output_rule
    output_cycle++;
    if (rst_n && per_start) begin
      if (output_cycle - rule_start < 4) begin
        fail($sformatf("output rule: period start %0d cycles after the one before", output_cycle - rule_start));
      end
      if (output_cycle - rule_symbol < 4) begin
        fail($sformatf("output rule: period start %0d cycles after the last symbol", output_cycle - rule_symbol));
      end
      if (output_cycle - rule_start < closest_starts) begin
        closest_starts = output_cycle - rule_start;
      end
      if (output_cycle - rule_symbol < closest_after_symbol) begin
        closest_after_symbol = output_cycle - rule_symbol;
      end
      burst_length = (output_cycle - rule_start <= 8) ? burst_length + 1 : 1;
      if (burst_length > longest_burst) begin
        longest_burst = burst_length;
      end
      close_rule_period(1'b0);
      rule_open = 1'b1;
      rule_searching = per_search;
      rule_period_start = output_cycle;
      rule_symbols = 0;
      rule_periods++;
      rule_start = output_cycle;
    end
    if (rst_n && sym_valid) begin
      if (!rule_open) begin
        fail("output rule: symbol before the first period start");
      end else if (rule_symbols == 0 && output_cycle - rule_start < 4) begin
        fail($sformatf("output rule: first symbol %0d cycles after its period start", output_cycle - rule_start));
      end
      if (rule_symbols == 0 && output_cycle - rule_start < closest_first_symbol) begin
        closest_first_symbol = output_cycle - rule_start;
      end
      rule_symbols++;
      rule_symbol = output_cycle;

      // report an extra symbol when it comes, since the period may not end before the run does
      if (rule_open && rule_searching && rule_symbols == 1) begin
        fail($sformatf("output rule: symbol in the search period started at output cycle %0d", rule_period_start));
      end
      if (rule_open && !rule_searching && rule_symbols == CODEWORD_SYMBOLS + 1) begin
        fail($sformatf("output rule: symbol %0d of the period started at output cycle %0d", rule_symbols,
                       rule_period_start));
      end
    end
  end

  // checks see the outputs of the cycle that ends before the next tags go out
  always @(negedge clk) begin
    check_outputs();
    follow_state();
    drive_tags();
  end

  // scenario tasks
  task automatic run_until_codeword(input longint codeword, input real fraction);
    longint target;
    target = cycle_of(codeword_start(codeword) + fraction * slot_units * real'(PERIOD_SLOTS));
    while (tagger_cycle < target) begin
      @(posedge clk);
    end
  endtask

  task automatic expect_equal(input string name, input longint seen, input longint wanted);
    if (seen != wanted) begin
      fail($sformatf("%s is %0d, expected %0d", name, seen, wanted));
    end
  endtask

  task automatic expect_rate(input real limit_ppm);
    real seen;
    real wanted;
    seen = real'(trk_slot_width) / 256.0;
    wanted = slot_units;
    if (seen / wanted - 1.0 > limit_ppm * 1.0e-6 || wanted / seen - 1.0 > limit_ppm * 1.0e-6) begin
      fail($sformatf("slot width %f, sent %f", seen, wanted));
    end
  endtask

  // Restart in the middle of a locked period, then move the transmitter's framing so that its next marker
  // ends `distance` slots after the last slot of that period, in the form that the next parity expects or in the
  // other one. The tracker must lock on it at once.
  longint restart_delay_min = 1000;
  longint restart_delay_max = -1000;

  task automatic restart_and_jump(inout longint codeword, input int distance, input bit disagree);
    longint marker_end;
    longint marker_codeword;
    string  form;
    run_until_codeword(codeword, 0.5);
    if (trk_state != 2'd1) begin
      fail($sformatf("not locked before the restart for a marker %0d slots on", distance));
    end
    @(negedge clk);
    cfg_restart = 1'b1;
    @(negedge clk);
    cfg_restart = 1'b0;
    have_offset = 1'b0;

    marker_end = cycle_of(slot_start((codeword + 1) * PERIOD_SLOTS + distance));
    shift_cycle = cycle_of(slot_start((codeword + 1) * PERIOD_SLOTS - MARKER_SLOTS + distance));
    shift_periods = -real'(MARKER_SLOTS - distance) / real'(PERIOD_SLOTS) - (disagree ? 1.0 : 0.0);
    marker_codeword = codeword + 1 + longint'(disagree);
    while (tagger_cycle < marker_end + 100) begin
      @(posedge clk);
    end
    form = disagree ? "other" : "expected";
    if (locked_codeword != marker_codeword || locked_cycle < marker_end) begin
      fail($sformatf("no lock on the marker of codeword %0d, %0d slots after the restarted period (%s form)",
                     marker_codeword, distance, form));
    end else begin
      $display("restart: marker %0d slots after the restarted period, %s form, locked period %0d cycles after its end",
               distance, form, locked_cycle - marker_end);
      if (locked_cycle - marker_end < restart_delay_min) begin
        restart_delay_min = locked_cycle - marker_end;
      end
      if (locked_cycle - marker_end > restart_delay_max) begin
        restart_delay_max = locked_cycle - marker_end;
      end
    end
    codeword = marker_codeword;
  endtask

  // watchdog limit, raised by the long runs
  realtime watchdog_time = 20ms;

  initial begin
    longint lock_codeword;
    longint fade_codeword;
    int     gain_shift;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("phase_shift=%d", gain_shift)) begin
      cfg_phase_shift = 5'(gain_shift);
    end
    if ($value$plusargs("rate_shift=%d", gain_shift)) begin
      cfg_rate_shift = 5'(gain_shift);
    end
    random_state = mix(longint'(seed) + 64'd17);

    // first codeword whose marker is seen whole; its parity decides whether a search period is inserted
    first_codeword = 1;
    case (test_name)
      "nominal": ;
      "offset": begin
        rate_ppm = 100.0;
        first_codeword = 2;
      end
      "slow": begin
        rate_ppm = -100.0;
        first_codeword = 3;
      end
      "fade": rate_ppm = 100.0;
      "search", "early", "late": begin
        rate_ppm = 10.0;
        first_codeword = 2;
      end
      "restart": rate_ppm = -30.0;
      "restart_marker": begin
        nominal_width = FULL_RATE_WIDTH;
        markers_whole = 1'b1;
        watchdog_time = 60ms;
      end
      "restart_marker_fast": begin
        nominal_width = NEAR_LIMIT_WIDTH;
        markers_whole = 1'b1;
        tag_delay_min = 8;
        seat_fresh = 1'b1;
        watchdog_time = 60ms;
      end
      "burst_fast": begin
        nominal_width = NEAR_LIMIT_WIDTH;
        tag_delay_min = 8;
        seat_fresh = 1'b1;
        rate_ppm = 10.0;
        first_codeword = 2;
      end
      default: fail({"unknown test ", test_name});
    endcase
    cfg_slot_width = nominal_width;
    slot_units = real'(nominal_width) / 256.0 * (1.0 + rate_ppm * 1.0e-6);

    // the stream starts 20,000 slots into the codeword before the first one seen whole
    next_slot = (first_codeword - 1) * PERIOD_SLOTS + 20000;
    time_origin = real'((START_CYCLE + 500) * CYCLE_UNITS) - real'(next_slot) * slot_units;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    case (test_name)
      "nominal", "offset", "slow": begin
        run_until_codeword(first_codeword + 4, 0.5);
        expect_equal("lock entries", lock_entries, 1);
        expect_equal("markers found", cnt_markers_found, 5);
        expect_equal("markers missed", cnt_markers_missed, 0);
        expect_equal("state", trk_state, 1);
        expect_rate(15.0);
      end
      "fade": begin
        // 50 us without signal over the marker of the third locked codeword
        fade_codeword = first_codeword + 3;
        fade_begin = cycle_of(codeword_start(fade_codeword)) - 2700;
        fade_end = fade_begin + 5750;
        run_until_codeword(first_codeword + 5, 0.5);
        expect_equal("flywheel entries", flywheel_entries, 1);
        expect_equal("lock entries", lock_entries, 2);
        expect_equal("markers missed", cnt_markers_missed, 1);
        expect_equal("lock losses", cnt_lock_losses, 0);
        expect_equal("search periods", search_starts, 1);
        expect_equal("state", trk_state, 1);
        mismatch_limit = 20;
      end
      "search": begin
        // detector blanked from the second locked codeword for nine codewords
        lock_codeword = first_codeword + 1;
        blank_begin = cycle_of(codeword_start(lock_codeword + 1)) - 1000;
        blank_end = cycle_of(codeword_start(lock_codeword + 10)) - 4000;
        run_until_codeword(lock_codeword + 13, 0.5);
        expect_equal("flywheel entries", flywheel_entries, 1);
        expect_equal("search entries", search_entries, 1);
        expect_equal("lock entries", lock_entries, 2);
        expect_equal("markers missed", cnt_markers_missed, 4);
        expect_equal("lock losses", cnt_lock_losses, 1);
        expect_equal("state", trk_state, 1);
        expect_rate(15.0);
        mismatch_limit = 20;
      end
      "early", "late": begin
        // codewords arrive 0.7 of a period early or late after a blank of about eight codewords
        lock_codeword = first_codeword + 1;
        blank_begin = cycle_of(codeword_start(lock_codeword + 1)) - 1000;
        blank_end = cycle_of(codeword_start(lock_codeword + 9)) + 30000;
        shift_cycle = blank_begin + 1000;
        shift_periods = (test_name == "early") ? -0.7 : 0.7;
        run_until_codeword(lock_codeword + 13, 0.5);
        expect_equal("search entries", search_entries, 1);
        expect_equal("lock entries", lock_entries, 2);
        expect_equal("lock losses", cnt_lock_losses, 1);
        expect_equal("state", trk_state, 1);
        mismatch_limit = 20;
      end
      "restart": begin
        // restart a third of the way into a locked codeword; that codeword still carries its symbols
        run_until_codeword(first_codeword + 2, 0.33);
        expect_equal("state", trk_state, 1);
        @(negedge clk);
        cfg_restart = 1'b1;
        @(negedge clk);
        cfg_restart = 1'b0;
        have_offset = 1'b0;
        repeat (8) @(posedge clk);
        expect_equal("state after restart", trk_state, 0);
        run_until_codeword(first_codeword + 5, 0.5);
        expect_equal("lock entries", lock_entries, 2);
        expect_equal("search entries", search_entries, 1);
        expect_equal("lock losses", cnt_lock_losses, 0);
        expect_equal("state", trk_state, 1);
      end
      "restart_marker", "restart_marker_fast": begin
        lock_codeword = first_codeword + 1;
        for (int disagree = 0; disagree < 2; disagree++) begin
          for (int distance = 1; distance <= RESTART_DISTANCES; distance++) begin
            restart_and_jump(lock_codeword, distance, disagree[0]);
          end
        end
        run_until_codeword(lock_codeword, 0.6);
        expect_equal("lock entries", lock_entries, 1 + 2 * RESTART_DISTANCES);
        expect_equal("lock losses", cnt_lock_losses, 0);
        expect_equal("state", trk_state, 1);
        $display("locked %0d to %0d cycles after the marker's last slot", restart_delay_min, restart_delay_max);
      end
      "burst_fast": begin
        // as early, with the times scaled to the shorter period: two search periods are missing at the lock
        lock_codeword = first_codeword + 1;
        blank_begin = cycle_of(codeword_start(lock_codeword + 1) - 0.01 * slot_units * real'(PERIOD_SLOTS));
        blank_end = cycle_of(codeword_start(lock_codeword + 9) + 0.25 * slot_units * real'(PERIOD_SLOTS));
        shift_cycle = cycle_of(codeword_start(lock_codeword + 1));
        shift_periods = -0.7;
        run_until_codeword(lock_codeword + 13, 0.5);
        expect_equal("search entries", search_entries, 1);
        expect_equal("lock entries", lock_entries, 2);
        expect_equal("lock losses", cnt_lock_losses, 1);
        expect_equal("state", trk_state, 1);
        expect_equal("period starts in the longest burst", longest_burst, 3);
        mismatch_limit = 20;
      end
      default: ;
    endcase

    // let the counters see the last tags
    tags_held = 1'b1;
    repeat (4) @(posedge clk);
    expect_equal("period count", cnt_periods, starts);
    expect_equal("tag count", cnt_tags, tags_sent);
    if (symbols_checked < CODEWORD_SYMBOLS * 2) begin
      fail($sformatf("only %0d symbols checked", symbols_checked));
    end
    if (worst_period_mismatches > mismatch_limit || (mismatch_limit == 0 && mismatches != 0)) begin
      fail($sformatf("%0d symbols differ from the sent ones, at most %0d in one codeword", mismatches,
                     worst_period_mismatches));
    end
    if (latency_max - latency_min > 2 || latency_min < 47 || latency_max > 50) begin
      fail($sformatf("symbol latency ranges from %0d to %0d cycles", latency_min, latency_max));
    end
    close_rule_period(1'b1);
    $display("run %s: %0d periods (%0d searching), %0d symbols checked, %0d differ, latency %0d to %0d cycles, rate %f",
             test_name, starts, search_starts, symbols_checked, mismatches, latency_min, latency_max,
             real'(trk_slot_width) / 256.0);
    $display("output rule: %0d periods, longest burst of period starts %0d, closest cycles start to start %0d, symbol to start %0d, start to first symbol %0d",
             rule_periods, longest_burst, closest_starts, closest_after_symbol, closest_first_symbol);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1ns;
    #(watchdog_time - 1ns);
    $error("watchdog expired");
    $finish;
  end

endmodule
