module period_output
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [1:0]  search_requests,
  input  logic        final_request,
  input  logic        final_odd,
  input  logic        symbol_done,
  input  logic [15:0] symbol_flags,
  output logic        per_start,
  output logic        per_odd,
  output logic        per_search,
  output logic        sym_valid,
  output logic [15:0] sym_flags
);

  // symbols wait long enough for a burst of three period starts, four cycles apart, to go ahead of them
  localparam logic [2:0] SYMBOL_DELAY = 3'd5;

  logic [2:0] pending;
  logic       final_pending;
  logic       final_form;
  logic       odd;
  logic [1:0] gap;
  logic [2:0] symbol_wait;
  logic       behind;
  logic       starts_due;
  logic       symbol_leaves;
  logic       emit;
  logic       emit_search;
  logic [2:0] since_start;

  // A symbol that comes while period starts are due belongs to the period that they begin, so they go ahead of
  // it and it waits at the end of its delay until the last is four cycles old. Only a symbol of the period
  // before holds them back.
  assign starts_due = pending != '0 || final_pending;
  assign symbol_leaves = (symbol_wait == 3'd1) && (!behind || (!starts_due && since_start >= 3'd3));
  assign emit = (gap == '0) && (symbol_wait == '0 || behind) && starts_due;
  assign emit_search = pending != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      final_pending <= 1'b0;
      final_form <= 1'b0;
      odd <= 1'b0;
      gap <= '0;
      per_start <= 1'b0;
      per_odd <= 1'b0;
      per_search <= 1'b0;
    end else begin
      pending <= pending + 3'(search_requests) - 3'(emit && emit_search);
      if (final_request) begin
        final_pending <= 1'b1;
        final_form <= final_odd;
      end else if (emit && !emit_search) begin
        final_pending <= 1'b0;
      end
      per_start <= emit;
      if (emit) begin
        per_odd <= odd;
        per_search <= emit_search;
        odd <= !odd;
      end
      if (emit || symbol_leaves) begin
        gap <= 2'd3;
      end else if (gap != '0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  // symbol flags and their delay
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (symbol_done),
    .test_en   (test_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_flags <= '0;
    end else begin
      sym_flags <= symbol_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_wait <= '0;
      behind <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      if (symbol_done) begin
        symbol_wait <= SYMBOL_DELAY;
        behind <= starts_due;
      end else if (symbol_wait != '0 && (symbol_wait != 3'd1 || symbol_leaves)) begin
        symbol_wait <= symbol_wait - 3'd1;
      end
      sym_valid <= symbol_leaves;
    end
  end

  // cycles since the last period start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 3'd7;
    end else if (emit) begin
      since_start <= '0;
    end else if (since_start != 3'd7) begin
      since_start <= since_start + 3'd1;
    end
  end

  // period starts and symbols four cycles apart, and a period's parity always follows its marker
  assert property (@(posedge clk) disable iff (!rst_n) sym_valid |-> since_start >= 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n)
                   per_start |-> !sym_valid && !$past(sym_valid) && !$past(sym_valid, 2) && !$past(sym_valid, 3));
  assert property (@(posedge clk) disable iff (!rst_n) symbol_leaves && behind |-> !starts_due);
  assert property (@(posedge clk) disable iff (!rst_n) symbol_done |-> !final_request && search_requests == '0);
  assert property (@(posedge clk) disable iff (!rst_n) emit && !emit_search |-> odd == final_form);
  assert property (@(posedge clk) disable iff (!rst_n) symbol_done |-> symbol_wait == '0);
  assert property (@(posedge clk) disable iff (!rst_n) 4'(pending) + 4'(search_requests) <= 4'd7);

endmodule
