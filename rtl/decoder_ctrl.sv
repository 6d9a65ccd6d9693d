module decoder_ctrl
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  cfg_iterations,
  input  logic [7:0]  cfg_slot_weight,

  input  logic        cw_done,
  input  logic        cw_done_half,
  input  logic        cw_done_placeholder,
  input  logic [12:0] cw_symbols_due,
  output logic        cw_release,
  output logic        cw_release_half,

  output logic        tok_valid,
  output logic        tok_placeholder,
  input  logic        dec_release,

  output logic        pass_start,
  output logic        pass_inner,
  output logic        pass_first,
  output logic        pass_decisions,
  input  logic        pass_done,
  output logic [7:0]  weight,
  output logic        half,

  output logic        busy,
  output logic [31:0] cnt_decoded,
  output logic [31:0] cnt_truncations,
  output logic [31:0] cnt_dropped,
  output logic [31:0] decode_cycles_last,
  output logic [31:0] decode_cycles_max
);

  // pass lengths from start to done, and the cycle between passes
  localparam int INNER_WINDOWS = CODEWORD_SYMBOLS / ENGINES / 9;
  localparam int OUTER_WINDOWS = (INFO_BITS / ENGINES + 15) / 16;
  localparam int INNER_CYCLES = 18 * (INNER_WINDOWS + 2) + 18;
  localparam int OUTER_CYCLES = 16 * (OUTER_WINDOWS + 3) + 13;
  localparam int DEADLINE_CYCLES = INNER_CYCLES + OUTER_CYCLES + 4;

  typedef enum logic [1:0] {
    IDLE,
    INNER,
    OUTER
  } state_t;

  state_t state;

  // codewords in order: entry 0 is decoding or next, entry 1 waits behind it; a codeword that finds both
  // taken is lost, and its token, a placeholder, keeps its place in the order through a count of lost
  // codewords ahead of each entry and behind the last one
  logic [1:0]      queue_valid;
  logic [1:0]      queue_half;
  logic [1:0]      queue_placeholder;
  logic [1:0][1:0] queue_lost;
  logic [1:0]      lost_behind;
  logic            pop;
  logic            lost_pop;
  logic            lost_now;

  assign lost_now = cw_done && queue_valid[1] && !pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_half <= '0;
      queue_placeholder <= '0;
      queue_lost <= '0;
      lost_behind <= '0;
    end else begin
      logic [1:0]      valid;
      logic [1:0]      halves;
      logic [1:0]      placeholders;
      logic [1:0][1:0] lost;
      logic [1:0]      behind;
      valid = queue_valid;
      halves = queue_half;
      placeholders = queue_placeholder;
      lost = queue_lost;
      behind = lost_behind;
      if (pop) begin
        valid = {1'b0, valid[1]};
        halves = {1'b0, halves[1]};
        placeholders = {1'b0, placeholders[1]};
        lost = {2'd0, lost[1]};
      end
      if (lost_pop) begin
        if (valid[0])
          lost[0] = lost[0] - 2'd1;
        else
          behind = behind - 2'd1;
      end
      if (cw_done) begin
        if (!valid[0]) begin
          valid[0] = 1'b1;
          halves[0] = cw_done_half;
          placeholders[0] = cw_done_placeholder;
          lost[0] = behind;
          behind = '0;
        end else if (!valid[1]) begin
          valid[1] = 1'b1;
          halves[1] = cw_done_half;
          placeholders[1] = cw_done_placeholder;
          lost[1] = behind;
          behind = '0;
        end else if (behind != 2'd3) begin
          behind = behind + 2'd1;
        end
      end
      queue_valid <= valid;
      queue_half <= halves;
      queue_placeholder <= placeholders;
      queue_lost <= lost;
      lost_behind <= behind;
    end
  end

  // deadline: can one more outer and inner pass end before the next codeword completes
  logic [16:0] due_cycles;
  logic        time_left;

  assign due_cycles = {cw_symbols_due, 4'd0} - {4'd0, cw_symbols_due};
  assign time_left = !queue_valid[1] && due_cycles >= 17'(DEADLINE_CYCLES);

  logic [3:0] iterations;
  logic [3:0] iteration;
  logic       final_pass;
  logic       decisions_held;
  logic [31:0] cycles;

  logic lost_token;

  assign pop = tok_valid && !lost_token;
  assign lost_pop = tok_valid && lost_token;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      iterations <= '0;
      iteration <= '0;
      final_pass <= 1'b0;
      decisions_held <= 1'b0;
      weight <= '0;
      half <= 1'b0;
      pass_start <= 1'b0;
      pass_inner <= 1'b0;
      pass_first <= 1'b0;
      pass_decisions <= 1'b0;
      cw_release <= 1'b0;
      cw_release_half <= 1'b0;
      tok_valid <= 1'b0;
      tok_placeholder <= 1'b0;
      lost_token <= 1'b0;
      busy <= 1'b0;
      cycles <= '0;
      cnt_truncations <= '0;
      decode_cycles_last <= '0;
      decode_cycles_max <= '0;
    end else begin
      pass_start <= 1'b0;
      cw_release <= 1'b0;
      tok_valid <= 1'b0;
      lost_token <= 1'b0;

      if (dec_release)
        decisions_held <= 1'b0;

      if (busy)
        cycles <= cycles + 32'd1;

      case (state)
        IDLE: begin
          if (!tok_valid && (queue_lost[0] != 2'd0 || (!queue_valid[0] && lost_behind != 2'd0))) begin
            tok_valid <= 1'b1;
            tok_placeholder <= 1'b1;
            lost_token <= 1'b1;
          end else if (queue_valid[0] && !tok_valid) begin
            if (queue_placeholder[0]) begin
              cw_release <= 1'b1;
              cw_release_half <= queue_half[0];
              tok_valid <= 1'b1;
              tok_placeholder <= 1'b1;
            end else begin
              iterations <= (cfg_iterations == 4'd0) ? 4'd1 : cfg_iterations;
              iteration <= 4'd1;
              weight <= cfg_slot_weight;
              half <= queue_half[0];
              final_pass <= 1'b0;
              pass_start <= 1'b1;
              pass_inner <= 1'b1;
              pass_first <= 1'b1;
              pass_decisions <= 1'b0;
              busy <= 1'b1;
              cycles <= 32'd1;
              state <= INNER;
            end
          end
        end

        INNER: begin
          if (pass_done) begin
            pass_start <= 1'b1;
            pass_inner <= 1'b0;
            pass_first <= 1'b0;
            if (iteration == iterations || !time_left) begin
              final_pass <= 1'b1;
              pass_decisions <= !decisions_held;
              cw_release <= 1'b1;
              cw_release_half <= half;
              if (iteration != iterations)
                cnt_truncations <= cnt_truncations + 32'd1;
            end
            state <= OUTER;
          end
        end

        OUTER: begin
          if (pass_done) begin
            if (!final_pass) begin
              iteration <= iteration + 4'd1;
              pass_start <= 1'b1;
              pass_inner <= 1'b1;
              state <= INNER;
            end else begin
              busy <= 1'b0;
              decode_cycles_last <= cycles;
              if (cycles > decode_cycles_max)
                decode_cycles_max <= cycles;
              tok_valid <= 1'b1;
              tok_placeholder <= !pass_decisions;
              if (pass_decisions)
                decisions_held <= 1'b1;
              state <= IDLE;
            end
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // a lost codeword counts as decoded and dropped, so DROPPED stays a part of DECODED
  logic finish;
  logic lost_counted;

  assign finish = state == OUTER && pass_done && final_pass;
  assign lost_counted = lost_now && !cw_done_placeholder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_decoded <= '0;
      cnt_dropped <= '0;
    end else begin
      cnt_decoded <= cnt_decoded + 32'(finish) + 32'(lost_counted);
      cnt_dropped <= cnt_dropped + 32'(finish && !pass_decisions) + 32'(lost_counted);
    end
  end

endmodule
