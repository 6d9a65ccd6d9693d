module marker_correlator
  import scppm_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_en,
  input  logic [1:0] closed_count,
  input  logic [1:0] closed_flags,
  input  logic [4:0] threshold,
  output logic [1:0] slot_count,
  output logic [1:0] slot_flags,
  output logic [1:0] even_match,
  output logic [1:0] odd_match
);

  localparam int MARKER_SLOTS = MARKER_SYMBOLS * SLOTS_PER_SYMBOL;
  localparam int HISTORY = MARKER_SLOTS - 2;

  // slot history, newest in bit 0, without the two oldest slots, which hold no marker pulse
  logic               history_clk;
  logic [HISTORY-1:0] history;

  clock_gate u_history_gate (
    .clk       (clk),
    .enable    (closed_count != 2'd0),
    .test_en   (test_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (closed_count == 2'd2) begin
      history <= {history[HISTORY-3:0], closed_flags[0], closed_flags[1]};
    end else begin
      history <= {history[HISTORY-2:0], closed_flags[0]};
    end
  end

  // marker taps for a marker ending at the newest slot and at the one before it
  logic [MARKER_SYMBOLS-1:0] even_newest;
  logic [MARKER_SYMBOLS-1:0] odd_newest;
  logic [MARKER_SYMBOLS-1:0] even_older;
  logic [MARKER_SYMBOLS-1:0] odd_older;

  for (genvar i = 0; i < MARKER_SYMBOLS; i++) begin : g_tap
    localparam int EVEN_TAP = MARKER_SLOTS - 1 - SLOTS_PER_SYMBOL * i - int'(MARKER[i]);
    localparam int ODD_TAP = MARKER_SLOTS - 1 - SLOTS_PER_SYMBOL * i - int'(4'(MARKER[i] + 4'd8));
    assign even_newest[i] = history[EVEN_TAP];
    assign odd_newest[i] = history[ODD_TAP];
    assign even_older[i] = history[EVEN_TAP + 1];
    assign odd_older[i] = history[ODD_TAP + 1];
  end

  function automatic logic [4:0] ones(input logic [MARKER_SYMBOLS-1:0] bits);
    ones = '0;
    for (int i = 0; i < MARKER_SYMBOLS; i++) begin
      ones = ones + 5'(bits[i]);
    end
  endfunction

  // matches and the slot stream they belong to, the older slot of a pair in bit 0
  logic [1:0] delayed_count;
  logic [1:0] delayed_flags;
  logic       pair;

  assign pair = delayed_count == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_count <= '0;
      delayed_flags <= '0;
      slot_count <= '0;
      slot_flags <= '0;
      even_match <= '0;
      odd_match <= '0;
    end else begin
      delayed_count <= closed_count;
      delayed_flags <= closed_flags;
      slot_count <= delayed_count;
      slot_flags <= delayed_flags;
      even_match[0] <= (pair ? ones(even_older) : ones(even_newest)) >= threshold;
      odd_match[0] <= (pair ? ones(odd_older) : ones(odd_newest)) >= threshold;
      even_match[1] <= ones(even_newest) >= threshold;
      odd_match[1] <= ones(odd_newest) >= threshold;
    end
  end

endmodule
