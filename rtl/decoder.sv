module decoder
  import scppm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  input  logic [3:0]            cfg_iterations,
  input  logic [7:0]            cfg_slot_weight,

  input  logic                  cw_done,
  input  logic                  cw_done_half,
  input  logic                  cw_done_placeholder,
  input  logic [12:0]           cw_symbols_due,
  output logic                  cw_release,
  output logic                  cw_release_half,

  output logic                  cbr_valid,
  output logic                  cbr_half,
  output logic [11:0]           cbr_index,
  input  logic [ENGINES*16-1:0] cbr_flags,

  output logic                  tok_valid,
  output logic                  tok_placeholder,
  input  logic                  dec_rd_req,
  input  logic [7:0]            dec_rd_addr,
  output logic                  dec_rd_gnt,
  output logic                  dec_rd_data_valid,
  output logic [31:0]           dec_rd_data,
  input  logic                  dec_release,

  output logic                  busy,
  output logic [31:0]           cnt_decoded,
  output logic [31:0]           cnt_truncations,
  output logic [31:0]           cnt_dropped,
  output logic [31:0]           decode_cycles_last,
  output logic [31:0]           decode_cycles_max
);

  localparam int INNER_SYMBOLS = CODEWORD_SYMBOLS / ENGINES;
  localparam int INNER_WINDOWS = INNER_SYMBOLS / 9;
  localparam int OUTER_STEPS = INFO_BITS / ENGINES;
  localparam int OUTER_WINDOWS = (OUTER_STEPS + 15) / 16;
  localparam int OUTER_LAST = OUTER_STEPS - 16 * (OUTER_WINDOWS - 1);
  localparam int OUTER_GROUPS = (OUTER_STEPS + 7) / 8;
  localparam logic [13:0] MINUS_INFINITY = 14'h3C00;

  // controller
  logic       pass_start;
  logic       pass_inner;
  logic       pass_first;
  logic       pass_decisions;
  logic       pass_done;
  logic [7:0] weight;
  logic       half;

  decoder_ctrl u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_iterations      (cfg_iterations),
    .cfg_slot_weight     (cfg_slot_weight),
    .cw_done             (cw_done),
    .cw_done_half        (cw_done_half),
    .cw_done_placeholder (cw_done_placeholder),
    .cw_symbols_due      (cw_symbols_due),
    .cw_release          (cw_release),
    .cw_release_half     (cw_release_half),
    .tok_valid           (tok_valid),
    .tok_placeholder     (tok_placeholder),
    .dec_release         (dec_release),
    .pass_start          (pass_start),
    .pass_inner          (pass_inner),
    .pass_first          (pass_first),
    .pass_decisions      (pass_decisions),
    .pass_done           (pass_done),
    .weight              (weight),
    .half                (half),
    .busy                (busy),
    .cnt_decoded         (cnt_decoded),
    .cnt_truncations     (cnt_truncations),
    .cnt_dropped         (cnt_dropped),
    .decode_cycles_last  (decode_cycles_last),
    .decode_cycles_max   (decode_cycles_max)
  );

  // pass cycle count
  logic        inner_run;
  logic        outer_run;
  logic [13:0] pass_cycle;
  logic        first_outer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_run <= 1'b0;
      outer_run <= 1'b0;
      pass_cycle <= '0;
      first_outer <= 1'b0;
    end else if (pass_start) begin
      inner_run <= pass_inner;
      outer_run <= !pass_inner;
      pass_cycle <= '0;
      if (pass_inner)
        first_outer <= pass_first;
    end else begin
      if (pass_done) begin
        inner_run <= 1'b0;
        outer_run <= 1'b0;
        if (outer_run)
          first_outer <= 1'b0;
      end
      pass_cycle <= pass_cycle + 14'd1;
    end
  end

  // inner pass: symbol reads, one every two cycles from cycle 2
  logic        read_active;
  logic        read_phase;
  logic [3:0]  read_position;
  logic [9:0]  read_window;
  logic [11:0] read_symbol;
  logic        read_step;

  assign read_step = read_active && !read_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_phase <= 1'b0;
      read_position <= '0;
      read_window <= '0;
      read_symbol <= '0;
    end else if (inner_run && pass_cycle == 14'd1) begin
      read_active <= 1'b1;
      read_phase <= 1'b0;
      read_position <= '0;
      read_window <= '0;
      read_symbol <= 12'd8;
    end else if (read_active) begin
      read_phase <= !read_phase;
      if (read_step) begin
        if (read_position == 4'd8) begin
          read_position <= '0;
          read_window <= read_window + 10'd1;
          read_symbol <= read_symbol + 12'd17;
          if (read_window == 10'(INNER_WINDOWS - 1))
            read_active <= 1'b0;
        end else begin
          read_position <= read_position + 4'd1;
          read_symbol <= read_symbol - 12'd1;
        end
      end
    end
  end

  assign cbr_valid = read_step;
  assign cbr_half = half;
  assign cbr_index = read_symbol;

  logic [3:0][8:0] read_word;
  logic [3:0][2:0] read_lane;
  logic [3:0]      read_column;
  logic [3:0][8:0] write_word;
  logic [3:0][2:0] write_lane;
  logic [3:0]      write_column;
  logic            write_load;
  logic            extrinsic_valid;

  qpp_address u_read_address (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (inner_run && pass_cycle == 14'd0),
    .advance (read_step),
    .word    (read_word),
    .lane    (read_lane),
    .column  (read_column)
  );

  // the write sequence repeats the read sequence 51 cycles later
  assign write_load = inner_run && pass_cycle == 14'd51;

  qpp_address u_write_address (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (write_load),
    .advance (extrinsic_valid),
    .word    (write_word),
    .lane    (write_lane),
    .column  (write_column)
  );

  // lanes of the arriving symbol, three cycles after its read
  logic [2:0]      symbol_pipe;
  logic [2:0][3:0][2:0] lane_pipe;
  logic [2:0][3:0]      column_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_pipe <= '0;
      lane_pipe <= '0;
      column_pipe <= '0;
    end else begin
      symbol_pipe <= {symbol_pipe[1:0], read_step};
      lane_pipe <= {lane_pipe[1:0], read_lane};
      column_pipe <= {column_pipe[1:0], read_column};
    end
  end

  logic [3:0][63:0] bank_read;

  function automatic logic [7:0] row_value(input logic [63:0] word, input logic [2:0] lane, input logic column);
    if (ENGINES == 1)
      return word[8 * lane +: 8];
    return word[16 * lane[1:0] + 8 * column +: 8];
  endfunction

  // engine step stream: one step every two cycles from cycle 6
  logic        engine_active;
  logic        engine_phase;
  logic [3:0]  engine_position;
  logic [9:0]  engine_window;
  logic        engine_step;

  assign engine_step = engine_active && !engine_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_phase <= 1'b0;
      engine_position <= '0;
      engine_window <= '0;
    end else if (inner_run && pass_cycle == 14'd5) begin
      engine_active <= 1'b1;
      engine_phase <= 1'b0;
      engine_position <= '0;
      engine_window <= '0;
    end else if (engine_active) begin
      engine_phase <= !engine_phase;
      if (engine_step) begin
        if (engine_position == 4'd8) begin
          engine_position <= '0;
          engine_window <= engine_window + 10'd1;
          if (engine_window == 10'(INNER_WINDOWS + 1))
            engine_active <= 1'b0;
        end else begin
          engine_position <= engine_position + 4'd1;
        end
      end
    end
  end

  assign pass_done = (inner_run && pass_cycle == 14'(18 * (INNER_WINDOWS + 2) + 16))
                  || (outer_run && pass_cycle == 14'(16 * (OUTER_WINDOWS + 3) + 11));

  // outer pass: slot k runs from -1; o_slot = k + 1
  logic [9:0] o_slot;
  logic [3:0] o_position;
  logic       o_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      o_slot <= '0;
      o_position <= '0;
      o_parity <= 1'b0;
    end else if (pass_start) begin
      o_slot <= '0;
      o_position <= '0;
      o_parity <= 1'b1;
    end else if (outer_run) begin
      o_position <= o_position + 4'd1;
      if (o_position == 4'd15) begin
        o_slot <= o_slot + 10'd1;
        o_parity <= !o_parity;
      end
    end
  end

  // window numbers relative to the slot, offset by one so they stay unsigned
  localparam logic [9:0] M1 = 10'(OUTER_WINDOWS + 1);

  logic       o_step;
  logic       acquire_window;
  logic       alpha_window;
  logic       beta_window;
  logic       acquire_partial;
  logic       alpha_partial;
  logic       beta_partial;
  logic       o_acquire_on;
  logic       o_alpha_on;
  logic       o_beta_on;
  logic       o_acquire_first;
  logic       o_alpha_first;
  logic       o_alpha_capture;
  logic       o_beta_first;
  logic       o_beta_capture;

  // o_slot = k + 1; acquisition on window k, alpha on k - 1, beta on k - 2
  assign o_step = outer_run && o_slot >= 10'd1 && o_slot <= 10'(OUTER_WINDOWS + 2);
  assign acquire_window = o_slot >= 10'd1 && o_slot <= 10'(OUTER_WINDOWS);
  assign alpha_window = o_slot >= 10'd2 && o_slot <= M1;
  assign beta_window = o_slot >= 10'd3 && o_slot <= 10'(OUTER_WINDOWS + 2);
  assign acquire_partial = o_slot == 10'(OUTER_WINDOWS);
  assign alpha_partial = o_slot == M1;
  assign beta_partial = o_slot == 10'(OUTER_WINDOWS + 2);
  assign o_acquire_on = acquire_window && (!acquire_partial || o_position >= 4'(16 - OUTER_LAST));
  assign o_alpha_on = alpha_window && (!alpha_partial || o_position < 4'(OUTER_LAST));
  assign o_beta_on = beta_window && (!beta_partial || o_position >= 4'(16 - OUTER_LAST));
  assign o_acquire_first = o_position == (acquire_partial ? 4'(16 - OUTER_LAST) : 4'd0);
  assign o_alpha_first = o_slot == 10'd2 && o_position == 4'd0;
  assign o_alpha_capture = alpha_partial && o_position == 4'(OUTER_LAST - 1);
  assign o_beta_first = o_position == (beta_partial ? 4'(16 - OUTER_LAST) : 4'd0);
  assign o_beta_capture = o_slot == 10'd3 && o_position == 4'd15;

  // group reads: the upper group of window k + 1 at position 12, the lower of window k at 4
  logic        group_read_high;
  logic        group_read_low;
  logic        group_load_high;
  logic        group_load_low;
  logic        group_store_high;
  logic        group_store_low;
  logic [10:0] group_read_index;
  logic [10:0] group_store_index;

  assign group_read_high = outer_run && o_position == 4'd12 && o_slot < 10'(OUTER_WINDOWS)
                        && 11'({o_slot, 1'b1}) < 11'(OUTER_GROUPS);
  assign group_read_low = outer_run && o_position == 4'd4 && o_slot >= 10'd1 && o_slot <= 10'(OUTER_WINDOWS);
  assign group_read_index = (o_position == 4'd12) ? {o_slot, 1'b1} : {o_slot - 10'd1, 1'b0};
  assign group_load_high = outer_run && o_position == 4'd15 && o_slot < 10'(OUTER_WINDOWS)
                        && 11'({o_slot, 1'b1}) < 11'(OUTER_GROUPS);
  assign group_load_low = outer_run && o_position == 4'd7 && o_slot >= 10'd1 && o_slot <= 10'(OUTER_WINDOWS);

  // group stores: the upper group of window k - 2 at position 13, the lower of window k - 3 at 5
  assign group_store_high = outer_run && o_position == 4'd13 && o_slot >= 10'd3
                         && o_slot <= 10'(OUTER_WINDOWS + 2) && 11'({o_slot - 10'd3, 1'b1}) < 11'(OUTER_GROUPS);
  assign group_store_low = outer_run && o_position == 4'd5 && o_slot >= 10'd4
                        && o_slot <= 10'(OUTER_WINDOWS + 3);
  assign group_store_index = (o_position == 4'd13) ? {o_slot - 10'd3, 1'b1} : {o_slot - 10'd4, 1'b0};

  function automatic logic [8:0] group_word(input logic [10:0] group);
    if (ENGINES == 1)
      return group[9:1];
    return group[8:0];
  endfunction

  // decision writes for window k - 3 at positions 7 to 10
  logic       decision_write;
  logic [9:0] decision_window;

  assign decision_write = outer_run && pass_decisions && o_position >= 4'd7 && o_position <= 4'(6 + 2 * ENGINES)
                       && o_slot >= 10'd4 && o_slot <= 10'(OUTER_WINDOWS + 3);
  assign decision_window = o_slot - 10'd4;

  // engines
  logic [ENGINES-1:0][1:0][13:0] inner_alpha_end;
  logic [ENGINES-1:0][1:0][13:0] inner_beta_start;
  logic [ENGINES-1:0][1:0][13:0] inner_alpha_boundary;
  logic [ENGINES-1:0][1:0][13:0] inner_beta_boundary;
  logic [ENGINES-1:0][3:0][13:0] outer_alpha_end;
  logic [ENGINES-1:0][3:0][13:0] outer_beta_start;
  logic [ENGINES-1:0][3:0][13:0] outer_alpha_boundary;
  logic [ENGINES-1:0][3:0][13:0] outer_beta_boundary;
  logic [ENGINES-1:0][3:0][7:0]  inner_extrinsic;
  logic [ENGINES-1:0]            inner_extrinsic_valid;
  logic [ENGINES-1:0][7:0][1:0][7:0] outer_store;
  logic [ENGINES-1:0][15:0]      decision_bits;

  assign extrinsic_valid = inner_extrinsic_valid[0];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [3:0][7:0] symbol_apriori;
    logic [1:0][13:0] inner_alpha_init;
    logic [1:0][13:0] inner_beta_init;
    logic [3:0][13:0] outer_alpha_init;
    logic [3:0][13:0] outer_beta_init;
    logic [7:0][1:0][7:0] load_apriori;

    // the other engines' metrics from the previous pass of the same kind; the forward metrics of the engine
    // before are read at the start of a pass and rewritten only at its end, so only the backward metrics,
    // which the engine after rewrites early in the pass, are held
    logic [1:0][13:0] inner_beta_next;
    logic [3:0][13:0] outer_beta_next;

    assign inner_beta_next = (e == ENGINES - 1 || pass_first) ? '0 : inner_beta_start[(e + 1) % ENGINES];
    assign outer_beta_next = (e == ENGINES - 1 || first_outer) ? '0 : outer_beta_start[(e + 1) % ENGINES];
    assign inner_alpha_boundary[e] = (e == 0 || pass_first) ? '0 : inner_alpha_end[(e + ENGINES - 1) % ENGINES];
    assign outer_alpha_boundary[e] = (e == 0 || first_outer) ? '0 : outer_alpha_end[(e + ENGINES - 1) % ENGINES];

    gated_register #(.WIDTH(28)) u_inner_boundary (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .load    (pass_start && pass_inner),
      .data    (inner_beta_next),
      .value   (inner_beta_boundary[e])
    );

    gated_register #(.WIDTH(56)) u_outer_boundary (
      .clk     (clk),
      .rst_n   (rst_n),
      .test_en (test_en),
      .load    (pass_start && !pass_inner),
      .data    (outer_beta_next),
      .value   (outer_beta_boundary[e])
    );

    assign inner_alpha_init = (e == 0) ? {MINUS_INFINITY, 14'd0} : inner_alpha_boundary[e];
    assign inner_beta_init = inner_beta_boundary[e];
    assign outer_alpha_init = (e == 0) ? {MINUS_INFINITY, MINUS_INFINITY, MINUS_INFINITY, 14'd0} :
                              outer_alpha_boundary[e];
    assign outer_beta_init = (e == ENGINES - 1) ? {MINUS_INFINITY, MINUS_INFINITY, MINUS_INFINITY, 14'd0} :
                             outer_beta_boundary[e];

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic column;
      assign column = (e == 0) ? column_pipe[2][b] : !column_pipe[2][b];
      assign symbol_apriori[b] = pass_first ? 8'd0 : row_value(bank_read[b], lane_pipe[2][b], column);
    end

    siso_inner u_inner (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_en         (test_en),
      .weight          (weight),
      .symbol_load     (symbol_pipe[2]),
      .symbol_flags    (cbr_flags[16 * e +: 16]),
      .symbol_apriori  (symbol_apriori),
      .step            (engine_step),
      .position        (engine_position),
      .parity          (engine_window[0]),
      .acquire_on      (engine_window < 10'(INNER_WINDOWS)),
      .alpha_on        (engine_window >= 10'd1 && engine_window <= 10'(INNER_WINDOWS)),
      .beta_on         (engine_window >= 10'd2),
      .acquire_last    (engine_window == 10'(INNER_WINDOWS - 1)),
      .alpha_first     (engine_window == 10'd1),
      .alpha_last      (engine_window == 10'(INNER_WINDOWS)),
      .beta_first      (engine_window == 10'd2),
      .beta_last       (engine_window == 10'(INNER_WINDOWS + 1)),
      .alpha_init      (inner_alpha_init),
      .beta_init       (inner_beta_init),
      .alpha_end       (inner_alpha_end[e]),
      .beta_start      (inner_beta_start[e]),
      .extrinsic_valid (inner_extrinsic_valid[e]),
      .extrinsic       (inner_extrinsic[e])
    );

    // group of eight steps: bank 2 (j mod 2) + c, lane j / 2 holds coded bit c of step j
    for (genvar j = 0; j < 8; j++) begin : g_step
      for (genvar c = 0; c < 2; c++) begin : g_bit
        if (ENGINES == 1) begin : g_narrow
          assign load_apriori[j][c] = group_load_high ? bank_read[2 * (j % 2) + c][8 * (4 + j / 2) +: 8] :
                                                       bank_read[2 * (j % 2) + c][8 * (j / 2) +: 8];
        end else begin : g_wide
          assign load_apriori[j][c] = bank_read[2 * (j % 2) + c][16 * (j / 2) + 8 * e +: 8];
        end
      end
    end

    siso_outer u_outer (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_en         (test_en),
      .load            (group_load_high || group_load_low),
      .load_apriori    (load_apriori),
      .step            (o_step),
      .position        (o_position),
      .parity          (o_parity),
      .acquire_on      (o_step && o_acquire_on),
      .alpha_on        (o_step && o_alpha_on),
      .beta_on         (o_step && o_beta_on),
      .acquire_first   (o_acquire_first),
      .acquire_last    (acquire_partial),
      .alpha_first     (o_alpha_first),
      .alpha_capture   (o_alpha_capture),
      .beta_first      (o_beta_first),
      .beta_last       (beta_partial),
      .beta_capture    (o_beta_capture),
      .alpha_init      (outer_alpha_init),
      .beta_init       (outer_beta_init),
      .alpha_end       (outer_alpha_end[e]),
      .beta_start      (outer_beta_start[e]),
      .store_extrinsic (outer_store[e]),
      .decision_bits   (decision_bits[e])
    );
  end

  // decision chunk of the present write: engine and which of its two words
  logic [1:0]   decision_slot;
  logic         decision_engine;
  logic         decision_second;
  logic [15:0]  chunk;
  logic [12:0]  chunk_position;
  logic [4:0]   chunk_length;
  logic [15:0]  reversed;
  logic [15:0]  decision_pattern;
  logic [127:0] chunk_mask;
  logic [6:0]   chunk_word;
  logic [6:0]   decision_word;
  logic [1:0]   decision_bank;
  logic [63:0]  decision_mask;

  assign decision_slot = 2'(o_position - 4'd7);
  assign decision_engine = (ENGINES == 2) && decision_slot[1];
  assign decision_second = decision_slot[0];
  assign chunk = decision_bits[decision_engine];
  assign chunk_position = 13'(decision_engine ? OUTER_STEPS : 0) + {decision_window[8:0], 4'd0};
  assign chunk_length = (decision_window == 10'(OUTER_WINDOWS - 1)) ? 5'(OUTER_LAST) : 5'd16;

  // decision u(64 q + i) is bit 63 - i of word q
  always_comb begin
    logic [15:0] valid;
    for (int j = 0; j < 16; j++) begin
      reversed[15 - j] = chunk[j];
      valid[15 - j] = 5'(j) < chunk_length;
    end
    chunk_mask = {valid, 112'd0} >> chunk_position[5:0];
  end

  // The data repeat the chunk every 16 bits and the mask picks the bits, so the data need no shifter. A
  // chunk starts at a multiple of 16 plus the engine's offset mod 16, which is a fixed rotation.
  localparam int ROTATION = OUTER_STEPS % 16;

  assign decision_pattern = decision_engine ? 16'({reversed, reversed} >> ROTATION) : reversed;
  assign chunk_word = chunk_position[12:6];
  assign decision_word = chunk_word + 7'(decision_second);
  assign decision_bank = decision_word[1:0];
  assign decision_mask = decision_second ? chunk_mask[63:0] : chunk_mask[127:64];

  // bank requests; every kind of access has its own cycles, so at most one is active in a bank
  logic             inner_read;
  logic             group_read;
  logic             group_store;
  logic [8:0]       group_address;
  logic [3:0]       request_enable;
  logic [3:0]       request_write;
  logic [3:0][8:0]  request_address;
  logic [3:0][63:0] request_data;
  logic [3:0][63:0] request_mask;

  assign inner_read = read_step && !pass_first;
  assign group_read = group_read_high || group_read_low;
  assign group_store = group_store_high || group_store_low;
  assign group_address = group_word(group_read ? group_read_index : group_store_index);

  for (genvar b = 0; b < 4; b++) begin : g_request
    logic        decision_here;
    logic [15:0] row;
    logic [63:0] row_mask;
    logic [15:0] pattern;
    logic [63:0] store_data;
    logic [63:0] store_mask;

    assign decision_here = decision_write && decision_bank == 2'(b);

    // inner row: the engines' values of one coded bit, at the row's lane
    if (ENGINES == 1) begin : g_narrow_row
      assign row = {2{inner_extrinsic[0][b]}};
      assign row_mask = 64'hFF << (8 * write_lane[b]);
    end else begin : g_wide_row
      assign row = write_column[b] ? {inner_extrinsic[0][b], inner_extrinsic[ENGINES - 1][b]} :
                                     {inner_extrinsic[ENGINES - 1][b], inner_extrinsic[0][b]};
      assign row_mask = 64'hFFFF << (16 * write_lane[b][1:0]);
    end

    // outer group: bank 2 (j mod 2) + c, lane j / 2 holds coded bit c of step j
    for (genvar m = 0; m < 4; m++) begin : g_lane
      if (ENGINES == 1) begin : g_narrow_lane
        assign store_data[8 * m +: 8] = outer_store[0][2 * m + b / 2][b % 2];
        assign store_data[32 + 8 * m +: 8] = outer_store[0][2 * m + b / 2][b % 2];
      end else begin : g_wide_lane
        for (genvar e = 0; e < ENGINES; e++) begin : g_lane_engine
          assign store_data[16 * m + 8 * e +: 8] = outer_store[e][2 * m + b / 2][b % 2];
        end
      end
    end

    if (ENGINES == 1) begin : g_narrow_store
      assign store_mask = group_store_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end else begin : g_wide_store
      assign store_mask = '1;
    end

    assign pattern = extrinsic_valid ? row : decision_pattern;

    assign request_enable[b] = inner_read || extrinsic_valid || group_read || group_store || decision_here;
    assign request_write[b] = extrinsic_valid || group_store || decision_here;
    assign request_address[b] = inner_read ? read_word[b] :
                                extrinsic_valid ? write_word[b] :
                                (group_read || group_store) ? group_address :
                                9'd473 + 9'(decision_word[6:2]);
    assign request_data[b] = group_store ? store_data : {4{pattern}};
    assign request_mask[b] = extrinsic_valid ? row_mask :
                             group_store ? store_mask :
                             decision_mask;
  end

  ext_store u_ext_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .request_enable    (request_enable),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_mask      (request_mask),
    .read_data         (bank_read),
    .dec_rd_req        (dec_rd_req),
    .dec_rd_addr       (dec_rd_addr),
    .dec_rd_gnt        (dec_rd_gnt),
    .dec_rd_data_valid (dec_rd_data_valid),
    .dec_rd_data       (dec_rd_data)
  );

endmodule
