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
  logic       emit;
  logic       emit_search;

  assign emit = (gap == '0) && (symbol_wait == '0) && (pending != '0 || final_pending);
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
      if (emit || (symbol_wait == 3'd1)) begin
        gap <= 2'd3;
      end else if (gap != '0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  // symbols at a fixed delay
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
      sym_valid <= 1'b0;
    end else begin
      symbol_wait <= symbol_done ? SYMBOL_DELAY : (symbol_wait != '0) ? symbol_wait - 3'd1 : '0;
      sym_valid <= symbol_wait == 3'd1;
    end
  end

  // a period start never meets a symbol, and its parity always follows the marker
  logic [2:0] since_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 3'd7;
    end else if (emit) begin
      since_start <= '0;
    end else if (since_start != 3'd7) begin
      since_start <= since_start + 3'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) sym_valid |-> since_start >= 3'd4 && pending == '0 && !final_pending);
  assert property (@(posedge clk) disable iff (!rst_n) emit && !emit_search |-> odd == final_form);
  assert property (@(posedge clk) disable iff (!rst_n) symbol_done |-> symbol_wait == '0);
  assert property (@(posedge clk) disable iff (!rst_n) 4'(pending) + 4'(search_requests) <= 4'd7);

endmodule
