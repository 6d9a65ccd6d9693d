module chan_deinterleaver
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        per_start,
  input  logic        per_odd,
  input  logic        per_search,
  input  logic        sym_valid,
  input  logic [15:0] sym_flags,

  output logic        cbw_valid,
  output logic        cbw_half,
  output logic [11:0] cbw_index,
  output logic [15:0] cbw_flags,

  output logic        cw_done,
  output logic        cw_done_half,
  output logic        cw_done_placeholder,
  input  logic        cw_release,
  input  logic        cw_release_half,
  output logic [12:0] cw_symbols_due,
  output logic [31:0] cnt_overruns
);

  // symbol 504 of a period starts the next codeword out, because 8,064 = 2 x 3,780 + 504
  localparam int LEAD_SYMBOLS = BRANCHES * (BRANCHES - 1) * BRANCH_STEP - 2 * CODEWORD_SYMBOLS;
  localparam logic [11:0] FIRST_INDEX = 12'(CODEWORD_SYMBOLS - LEAD_SYMBOLS);
  localparam logic [11:0] LAST_INDEX = 12'(CODEWORD_SYMBOLS - 1);
  localparam logic [12:0] SEARCH_DUE = 13'(MARKER_SYMBOLS + LEAD_SYMBOLS);

  // DI0 holds branches 0, 1 and 6 and DI1 holds branches 2 to 5, 504 words each
  function automatic logic branch_macro(input logic [2:0] branch);
    return branch inside {3'd2, 3'd3, 3'd4, 3'd5};
  endfunction

  function automatic logic [8:0] branch_base(input logic [2:0] branch);
    case (branch)
      3'd1:    return 9'd252;
      3'd3:    return 9'd180;
      3'd4:    return 9'd324;
      3'd5:    return 9'd432;
      3'd6:    return 9'd468;
      default: return 9'd0;
    endcase
  endfunction

  function automatic int branch_depth(input int branch);
    return (BRANCHES - 1 - branch) * BRANCH_STEP;
  endfunction

  function automatic int pointer_width(input int branch);
    int width;
    width = 1;
    while ((1 << width) < branch_depth(branch)) begin
      width++;
    end
    return width;
  endfunction

  // period state
  logic        started;
  logic        searching;
  logic [1:0]  age;
  logic        lead;
  logic [11:0] out_index;
  logic [2:0]  branch;
  logic [2:0]  bad_history;
  logic        write_half;
  logic        done_pending;

  logic        period_full;
  logic        period_bad;
  logic [1:0]  next_age;
  logic        close_done;
  logic        open_done;
  logic        accept;
  logic        last_symbol;
  logic        symbol_done;
  logic        emit_done;
  logic        emit_placeholder;
  logic        write_enable;

  assign period_full = ~lead & (out_index == FIRST_INDEX);
  assign period_bad = searching | ~period_full;
  assign next_age = ~started ? 2'd0 : (age == 2'd3) ? 2'd3 : age + 2'd1;

  // a period that ends before symbol 504 closes its codeword early, as a placeholder
  assign close_done = started & ~searching & lead & (age == 2'd3);

  // a searching period closes the codeword that would have completed in it
  assign open_done = per_search & (next_age == 2'd3);

  assign accept = sym_valid & ~per_start & started & ~searching & ~period_full;
  assign last_symbol = out_index == LAST_INDEX;
  assign symbol_done = accept & lead & last_symbol & (age == 2'd3);
  assign write_enable = lead ? (age == 2'd3) : (age >= 2'd2);

  always_comb begin
    emit_done = 1'b0;
    emit_placeholder = 1'b1;
    if (per_start) begin
      emit_done = close_done | open_done;
    end else if (done_pending) begin
      emit_done = 1'b1;
    end else if (symbol_done) begin
      emit_done = 1'b1;
      emit_placeholder = |bad_history;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      searching <= 1'b1;
      age <= '0;
      lead <= 1'b1;
      out_index <= FIRST_INDEX;
      branch <= '0;
      bad_history <= '1;
      write_half <= 1'b0;
      done_pending <= 1'b0;
    end else begin
      if (per_start) begin
        started <= 1'b1;
        searching <= per_search;
        age <= next_age;
        lead <= 1'b1;
        out_index <= FIRST_INDEX;
        branch <= {per_odd, 2'b00};
        bad_history <= {bad_history[1:0], period_bad};
        done_pending <= close_done & open_done;
      end else begin
        done_pending <= 1'b0;
        if (accept) begin
          branch <= branch + 3'd1;
          if (last_symbol) begin
            out_index <= '0;
            lead <= 1'b0;
          end else begin
            out_index <= out_index + 12'd1;
          end
        end
      end
      if (emit_done) begin
        write_half <= ~write_half;
      end
    end
  end

  // symbols due before the next cw_done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_symbols_due <= SEARCH_DUE;
    end else if (~started | searching) begin
      cw_symbols_due <= SEARCH_DUE;
    end else if (lead) begin
      cw_symbols_due <= 13'(CODEWORD_SYMBOLS) - {1'b0, out_index};
    end else begin
      cw_symbols_due <= 13'(CODEWORD_SYMBOLS + MARKER_SYMBOLS) - {1'b0, out_index};
    end
  end

  // symbol stage
  logic        symbol_clk;
  logic [15:0] symbol_flags;
  logic [2:0]  symbol_branch;
  logic [11:0] symbol_index;
  logic        symbol_half;
  logic        symbol_write;
  logic [3:0]  symbol_valid;

  // every clock gate also opens in reset, so that a simulation that starts with the reset already asserted,
  // and so sees no reset edge, still resets the gated registers
  clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (accept | ~rst_n),
    .test_en   (test_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_flags <= '0;
      symbol_branch <= '0;
      symbol_index <= '0;
      symbol_half <= 1'b0;
      symbol_write <= 1'b0;
    end else begin
      symbol_flags <= sym_flags;
      symbol_branch <= branch;
      symbol_index <= out_index;
      symbol_half <= write_half;
      symbol_write <= write_enable;
    end
  end

  // done events travel beside the symbols so that cw_done follows the codeword's last write
  logic [3:0] done_valid;
  logic [3:0] done_half;
  logic [3:0] done_placeholder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= '0;
      done_valid <= '0;
      done_half <= '0;
      done_placeholder <= '0;
    end else begin
      symbol_valid <= {symbol_valid[2:0], accept};
      done_valid <= {done_valid[2:0], emit_done};
      done_half <= {done_half[2:0], write_half};
      done_placeholder <= {done_placeholder[2:0], emit_placeholder};
    end
  end

  // branch pointers
  logic       uses_memory;
  logic [9:0] pointer [BRANCHES-1];
  logic [9:0] pointer_now;
  logic [9:0] pointer_last;
  logic [9:0] pointer_next;

  assign uses_memory = symbol_branch != 3'(BRANCHES - 1);

  always_comb begin
    pointer_now = '0;
    pointer_last = '0;
    for (int b = 0; b < BRANCHES - 1; b++) begin
      if (symbol_branch == 3'(b)) begin
        pointer_now = pointer[b];
        pointer_last = 10'(branch_depth(b) - 1);
      end
    end
  end

  assign pointer_next = (pointer_now == pointer_last) ? '0 : pointer_now + 10'd1;

  for (genvar b = 0; b < BRANCHES - 1; b++) begin : g_branch
    localparam int WIDTH = pointer_width(b);

    logic             step_clk;
    logic [WIDTH-1:0] position;

    clock_gate u_step_gate (
      .clk       (clk),
      .enable    ((symbol_valid[0] & (symbol_branch == 3'(b))) | ~rst_n),
      .test_en   (test_en),
      .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
      end else begin
        position <= pointer_next[WIDTH-1:0];
      end
    end

    assign pointer[b] = 10'(position);
  end

  // memory port, a read of the oldest entry and then a masked write
  logic       port_clk;
  logic [8:0] port_address;
  logic [3:0] port_lanes;
  logic       port_macro;
  logic       port_used;
  logic [1:0] port_enable;
  logic       port_write;

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (symbol_valid[0] | ~rst_n),
    .test_en   (test_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_address <= '0;
      port_lanes <= '0;
      port_macro <= 1'b0;
      port_used <= 1'b0;
    end else begin
      port_address <= branch_base(symbol_branch) + pointer_now[9:2];
      port_lanes <= 4'b0001 << pointer_now[1:0];
      port_macro <= branch_macro(symbol_branch);
      port_used <= uses_memory;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write <= 1'b0;
    end else begin
      port_write <= symbol_valid[1];
      if (symbol_valid[0] & uses_memory) begin
        port_enable <= branch_macro(symbol_branch) ? 2'b10 : 2'b01;
      end else if (~symbol_valid[1]) begin
        port_enable <= '0;
      end
    end
  end

  logic [63:0] write_mask;
  logic [63:0] read_data [2];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign write_mask[16*l +: 16] = {16{port_lanes[l]}};
  end

  sram_512x64 u_di0 (
    .clk        (clk),
    .enable     (port_enable[0]),
    .write      (port_write),
    .address    (port_address),
    .write_data ({4{symbol_flags}}),
    .write_mask (write_mask),
    .read_data  (read_data[0])
  );

  sram_512x64 u_di1 (
    .clk        (clk),
    .enable     (port_enable[1]),
    .write      (port_write),
    .address    (port_address),
    .write_data ({4{symbol_flags}}),
    .write_mask (write_mask),
    .read_data  (read_data[1])
  );

  // read data registers at the macros
  logic [63:0] oldest [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        capture_clk;
    logic [63:0] word;

    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    ((symbol_valid[2] & port_used & (port_macro == 1'(m))) | ~rst_n),
      .test_en   (test_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= read_data[m];
      end
    end

    assign oldest[m] = word;
  end

  logic [15:0] oldest_symbol;

  always_comb begin
    oldest_symbol = symbol_flags;
    if (port_used) begin
      oldest_symbol = '0;
      for (int l = 0; l < 4; l++) begin
        oldest_symbol |= oldest[port_macro][16*l +: 16] & {16{port_lanes[l]}};
      end
    end
  end

  // codeword buffer write and done
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (symbol_valid[3] | ~rst_n),
    .test_en   (test_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cbw_half <= 1'b0;
      cbw_index <= '0;
      cbw_flags <= '0;
    end else begin
      cbw_half <= symbol_half;
      cbw_index <= symbol_index;
      cbw_flags <= oldest_symbol;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cbw_valid <= 1'b0;
      cw_done <= 1'b0;
      cw_done_half <= 1'b0;
      cw_done_placeholder <= 1'b0;
    end else begin
      cbw_valid <= symbol_valid[3] & symbol_write;
      cw_done <= done_valid[3];
      if (done_valid[3]) begin
        cw_done_half <= done_half[3];
        cw_done_placeholder <= done_placeholder[3];
      end
    end
  end

  // halves held by the decoder
  logic [1:0] held;
  logic       overrun;
  logic       overrun_counted;

  assign overrun = cbw_valid & held[cbw_half] & ~(cw_release & (cw_release_half == cbw_half)) & ~overrun_counted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      overrun_counted <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (cw_done & ~cw_done_placeholder & (cw_done_half == 1'(h))) begin
          held[h] <= 1'b1;
        end else if (cw_release & (cw_release_half == 1'(h))) begin
          held[h] <= 1'b0;
        end
      end
      if (cw_done) begin
        overrun_counted <= 1'b0;
      end else if (overrun) begin
        overrun_counted <= 1'b1;
      end
    end
  end

  logic count_clk;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (overrun | ~rst_n),
    .test_en   (test_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_overruns <= '0;
    end else begin
      cnt_overruns <= cnt_overruns + 32'd1;
    end
  end

endmodule
