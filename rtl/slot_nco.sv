module slot_nco
  import scppm_pkg::*;
#(
  parameter int CLOSE_DELAY = 38
)
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               seat,
  input  logic [5:0]         jump,
  input  logic [12:0]        seat_fraction,
  input  logic               load_width,
  input  logic [27:0]        slot_width,
  input  logic signed [31:0] phase_correction,
  input  logic signed [31:0] rate_correction,
  input  logic               hit0,
  input  logic [5:0]         slot0,
  input  logic               hit1,
  input  logic [5:0]         slot1,
  output logic signed [29:0] slack,
  output logic [27:0]        width,
  output logic [19:0]        width_whole,
  output logic [21:0]        width_triple,
  output logic [5:0]         oldest,
  output logic [1:0]         closed_count,
  output logic [1:0]         closed_flags
);

  // slots whose end has passed the closing limit
  logic signed [31:0] less_one;
  logic signed [31:0] less_two;
  logic [1:0]         closing;
  logic signed [31:0] remaining;

  assign less_one = 32'(slack) - $signed({4'b0, width});
  assign less_two = 32'(slack) - $signed({3'b0, width, 1'b0});
  assign closing = !less_two[31] ? 2'd2 : !less_one[31] ? 2'd1 : 2'd0;
  assign remaining = !less_two[31] ? less_two : !less_one[31] ? less_one : 32'(slack);

  // phase and rate corrections
  logic signed [31:0] advance;
  logic signed [31:0] slack_next;
  logic signed [31:0] seat_slack;
  logic [27:0]        width_next;

  assign advance = $signed({4'b0, 7'd1 + 7'(jump), 21'b0});
  assign slack_next = remaining + advance - phase_correction;

  // a seated slot is centred on the newest tag
  assign seat_slack = $signed(32'(1 - CLOSE_DELAY) <<< 21) - $signed({11'b0, seat_fraction, 8'b0}) + $signed({5'b0, width[27:1]});

  assign width_next = load_width ? slot_width : 28'($signed({4'b0, width}) + rate_correction);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slack <= '0;
      width <= SLOT_WIDTH_RESET;
      width_whole <= SLOT_WIDTH_RESET[27:8];
      width_triple <= 22'(SLOT_WIDTH_RESET[27:8]) * 22'd3;
      oldest <= '0;
    end else begin
      slack <= seat ? seat_slack[29:0] : slack_next[29:0];
      width <= width_next;
      width_whole <= width_next[27:8];
      width_triple <= 22'(width_next[27:8]) + {1'b0, width_next[27:8], 1'b0};
      oldest <= seat ? '0 : oldest + 6'(closing);
    end
  end

  // pending detection flags, one a slot, by slot number
  logic [63:0] pending;
  logic [63:0] pending_set;
  logic [63:0] pending_clear;
  logic [5:0]  second;

  assign second = oldest + 6'd1;

  always_comb begin
    pending_set = '0;
    pending_clear = '0;
    if (hit0) begin
      pending_set[slot0] = 1'b1;
    end
    if (hit1) begin
      pending_set[slot1] = 1'b1;
    end
    if (closing != 2'd0) begin
      pending_clear[oldest] = 1'b1;
    end
    if (closing == 2'd2) begin
      pending_clear[second] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      closed_count <= '0;
      closed_flags <= '0;
    end else begin
      pending <= seat ? '0 : (pending & ~pending_clear) | pending_set;
      closed_count <= seat ? 2'd0 : closing;
      closed_flags <= {pending[second] && closing == 2'd2, pending[oldest] && closing != 2'd0};
    end
  end

  // a detection must land in a slot that is still open
  logic [5:0] place0;
  logic [5:0] place1;

  assign place0 = slot0 - oldest;
  assign place1 = slot1 - oldest;

  assert property (@(posedge clk) disable iff (!rst_n) hit0 && !seat |-> place0 >= 6'(closing) && place0 < 6'd60);
  assert property (@(posedge clk) disable iff (!rst_n) hit1 && !seat |-> place1 >= 6'(closing) && place1 < 6'd60);

endmodule
