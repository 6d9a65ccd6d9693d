module slot_framer
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [3:0]  flywheel_limit,
  input  logic [1:0]  slot_count,
  input  logic [1:0]  slot_flags,
  input  logic [1:0]  even_match,
  input  logic [1:0]  odd_match,
  output logic [1:0]  state,
  output logic        period_begin,
  output logic        search_begin,
  output logic        marker_found,
  output logic        marker_missed,
  output logic        lock_lost,
  output logic [1:0]  search_requests,
  output logic        final_request,
  output logic        final_odd,
  output logic        symbol_done,
  output logic [15:0] symbol_flags
);

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] LOCKED = 2'd1;
  localparam logic [1:0] FLYWHEEL = 2'd2;

  localparam int PERIOD_SYMBOLS = MARKER_SYMBOLS + CODEWORD_SYMBOLS;
  localparam logic [11:0] MARKER_LAST = 12'(MARKER_SYMBOLS - 1);
  localparam logic [11:0] PERIOD_LAST = 12'(PERIOD_SYMBOLS - 1);
  localparam logic [11:0] HALF_PERIOD = 12'(PERIOD_SYMBOLS / 2);
  localparam logic [4:0]  SLOT_LAST = 5'(SLOTS_PER_SYMBOL - 1);
  localparam logic [4:0]  DATA_LAST = 5'(DATA_SLOTS - 1);

  // position in the period, marker symbols first
  logic [4:0]  slot;
  logic [11:0] symbol;
  logic [3:0]  misses;
  logic        reference;
  logic [2:0]  lag;
  logic        carry;
  logic        parity;
  logic [15:0] flags;

  logic [4:0]  slot_next;
  logic [11:0] symbol_next;
  logic [1:0]  state_next;
  logic [3:0]  misses_next;
  logic        reference_next;
  logic [2:0]  lag_next;
  logic        carry_next;
  logic        parity_next;
  logic [15:0] flags_next;

  logic        begin_event;
  logic        found_event;
  logic        missed_event;
  logic        lost_event;
  logic [1:0]  search_count;
  logic        final_event;
  logic        final_form;
  logic        done_event;

  logic [3:0]  limit;

  assign limit = (flywheel_limit == '0) ? 4'd1 : flywheel_limit;

  // places in the period that need action
  typedef struct packed {
    logic opens;
    logic marker_end;
    logic early;
    logic half;
    logic closes;
    logic data;
    logic data_last;
  } place_t;

  function automatic place_t classify(input logic [11:0] at_symbol, input logic [4:0] at_slot);
    classify.opens = at_symbol == '0 && at_slot == '0;
    classify.marker_end = at_symbol == MARKER_LAST && at_slot == SLOT_LAST;
    classify.early = at_symbol < MARKER_LAST || (at_symbol == MARKER_LAST && at_slot != SLOT_LAST);
    classify.half = at_symbol == HALF_PERIOD && at_slot == '0;
    classify.closes = at_symbol == PERIOD_LAST && at_slot == SLOT_LAST;
    classify.data = at_symbol > MARKER_LAST && at_slot <= DATA_LAST;
    classify.data_last = at_symbol > MARKER_LAST && at_slot == DATA_LAST;
  endfunction

  function automatic logic [16:0] advance(input logic [11:0] at_symbol, input logic [4:0] at_slot, input logic two);
    logic [5:0] target;
    target = 6'(at_slot) + (two ? 6'd2 : 6'd1);
    if (target >= 6'(SLOTS_PER_SYMBOL)) begin
      advance = {(at_symbol == PERIOD_LAST) ? 12'd0 : at_symbol + 12'd1, 5'(target - 6'(SLOTS_PER_SYMBOL))};
    end else begin
      advance = {at_symbol, target[4:0]};
    end
  endfunction

  // the slot after a marker found in search is the first of the codeword
  localparam logic [11:0] FIRST_SYMBOL = MARKER_LAST + 12'd1;

  logic [16:0] plus_one;
  logic [16:0] plus_two;
  place_t      place_first;
  place_t      place_next;
  place_t      place_realigned;

  assign plus_one = advance(symbol, slot, 1'b0);
  assign plus_two = advance(symbol, slot, 1'b1);
  assign place_first = classify(symbol, slot);
  assign place_next = classify(plus_one[16:5], plus_one[4:0]);
  assign place_realigned = classify(FIRST_SYMBOL, 5'd0);

  // up to two slots a cycle, the older first
  always_comb begin
    place_t     place;
    logic       realigned;
    logic       found_second;
    logic       found_here;
    logic       form;
    logic       expected;
    logic [3:0] base;
    logic [1:0] missing;

    state_next = state;
    misses_next = misses;
    reference_next = reference;
    lag_next = lag;
    carry_next = carry;
    parity_next = parity;
    flags_next = flags;
    begin_event = 1'b0;
    found_event = 1'b0;
    missed_event = 1'b0;
    lost_event = 1'b0;
    search_count = '0;
    final_event = 1'b0;
    final_form = 1'b0;
    done_event = 1'b0;
    realigned = 1'b0;
    found_second = 1'b0;

    for (int i = 0; i < 2; i++) begin
      found_here = 1'b0;
      form = 1'b0;
      expected = 1'b0;
      base = '0;
      missing = '0;
      place = (i == 0) ? place_first : realigned ? place_realigned : place_next;
      if (2'(i) < slot_count) begin

        // period start
        if (place.opens) begin
          begin_event = 1'b1;
          if (lag_next != 3'd7) begin
            lag_next = lag_next + 3'd1;
          end
        end

        // symbol assembly
        if (place.data) begin
          flags_next = {slot_flags[i], flags_next[15:1]};
          if (place.data_last && carry_next) begin
            done_event = 1'b1;
          end
        end

        // marker
        if (state_next == SEARCH) begin
          if (!carry_next && (even_match[i] || odd_match[i])) begin
            form = !even_match[i];
            base = reference_next ? 4'(lag_next) - 4'(place.early) - 4'd1 : 4'd0;
            missing = base[3] ? 2'd0 : base[1:0];
            if ((parity_next ^ missing[0]) != form) begin
              missing = missing + 2'd1;
            end
            search_count = search_count + missing;
            final_event = 1'b1;
            final_form = form;
            found_event = 1'b1;
            parity_next = !form;
            state_next = LOCKED;
            reference_next = 1'b1;
            lag_next = '0;
            misses_next = '0;
            carry_next = 1'b1;
            realigned = i == 0;
            found_second = i == 1;
            found_here = 1'b1;
          end else if (!carry_next && place.half && (!reference_next || lag_next >= 3'd2)) begin
            search_count = search_count + 2'd1;
            parity_next = !parity_next;
            if (reference_next) begin
              lag_next = lag_next - 3'd1;
            end
          end
        end else if (place.marker_end) begin
          expected = parity_next;
          if (expected ? odd_match[i] : even_match[i]) begin
            found_event = 1'b1;
            final_event = 1'b1;
            final_form = expected;
            parity_next = !expected;
            state_next = LOCKED;
            lag_next = '0;
            misses_next = '0;
            carry_next = 1'b1;
          end else begin
            missed_event = 1'b1;
            if (misses_next + 4'd1 >= limit) begin
              lost_event = 1'b1;
              state_next = SEARCH;
              misses_next = '0;
            end else begin
              final_event = 1'b1;
              final_form = expected;
              parity_next = !expected;
              state_next = FLYWHEEL;
              misses_next = misses_next + 4'd1;
              if (lag_next != '0) begin
                lag_next = lag_next - 3'd1;
              end
              carry_next = 1'b1;
            end
          end
        end

        // period end
        if (place.closes && !found_here) begin
          carry_next = 1'b0;
        end
      end
    end

    // next place
    if (found_second || (realigned && slot_count == 2'd1)) begin
      symbol_next = FIRST_SYMBOL;
      slot_next = '0;
    end else if (realigned) begin
      symbol_next = FIRST_SYMBOL;
      slot_next = 5'd1;
    end else if (slot_count == 2'd1) begin
      symbol_next = plus_one[16:5];
      slot_next = plus_one[4:0];
    end else if (slot_count == 2'd2) begin
      symbol_next = plus_two[16:5];
      slot_next = plus_two[4:0];
    end else begin
      symbol_next = symbol;
      slot_next = slot;
    end

    // restart drops the reference, but a period already begun still carries its symbols
    if (restart) begin
      state_next = SEARCH;
      reference_next = 1'b0;
      misses_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      symbol <= '0;
      state <= SEARCH;
      misses <= '0;
      reference <= 1'b0;
      lag <= '0;
      carry <= 1'b0;
      parity <= 1'b0;
      flags <= '0;
      period_begin <= 1'b0;
      search_begin <= 1'b0;
      marker_found <= 1'b0;
      marker_missed <= 1'b0;
      lock_lost <= 1'b0;
      search_requests <= '0;
      final_request <= 1'b0;
      final_odd <= 1'b0;
      symbol_done <= 1'b0;
    end else begin
      slot <= slot_next;
      symbol <= symbol_next;
      state <= state_next;
      misses <= misses_next;
      reference <= reference_next;
      lag <= lag_next;
      carry <= carry_next;
      parity <= parity_next;
      flags <= flags_next;
      period_begin <= begin_event;
      search_begin <= lost_event || restart;
      marker_found <= found_event;
      marker_missed <= missed_event;
      lock_lost <= lost_event;
      search_requests <= search_count;
      final_request <= final_event;
      final_odd <= final_form;
      symbol_done <= done_event;
    end
  end

  assign symbol_flags = flags;

endmodule
