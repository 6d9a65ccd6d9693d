module tag_input
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [63:0] tag_time,
  input  logic [1:0]  tag_valid,
  output logic [31:0] tag0,
  output logic [31:0] tag1,
  output logic [1:0]  valid,
  output logic [18:0] now,
  output logic        seat,
  output logic [5:0]  jump,
  output logic [12:0] seat_fraction
);

  // input registers
  logic tag_clk;

  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (|tag_valid),
    .test_en   (test_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag0 <= '0;
      tag1 <= '0;
    end else begin
      tag0 <= tag_time[31:0];
      tag1 <= tag_time[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= tag_valid;
    end
  end

  // time base, never behind the newest tag
  logic        aligned;
  logic [18:0] newest;
  logic [18:0] ahead;

  assign newest = valid[1] ? tag1[31:13] : tag0[31:13];
  assign seat_fraction = valid[1] ? tag1[12:0] : tag0[12:0];
  assign ahead = newest - now;

  // a tag more than 63 cycles ahead of the count breaks the latency bound, so the time base is seated again
  always_comb begin
    seat = 1'b0;
    jump = '0;
    if (|valid) begin
      if (!aligned || (!ahead[18] && ahead[17:6] != '0)) begin
        seat = 1'b1;
      end else if (!ahead[18]) begin
        jump = ahead[5:0];
      end
    end
  end

  // a jump brings the count to the newest tag, so both cases load the newest tag's cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      aligned <= 1'b0;
    end else begin
      if (seat || (|valid && !ahead[18])) begin
        now <= newest + 19'd1;
      end else begin
        now <= now + 19'd1;
      end
      if (seat) begin
        aligned <= 1'b1;
      end
    end
  end

endmodule
