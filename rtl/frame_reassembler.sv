module frame_reassembler
  import scppm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        tok_valid,
  input  logic        tok_placeholder,

  output logic        dec_rd_req,
  output logic [7:0]  dec_rd_addr,
  input  logic        dec_rd_gnt,
  input  logic        dec_rd_data_valid,
  input  logic [31:0] dec_rd_data,
  output logic        dec_release,

  output logic [31:0] frm_tdata,
  output logic [15:0] frm_tuser,
  output logic        frm_tlast,
  output logic        frm_tvalid,
  input  logic        frm_tready,

  output logic        stalled,
  output logic [31:0] cnt_frames,
  output logic [31:0] cnt_crc_errors,
  output logic [31:0] cnt_placeholders
);

  // word 235 carries the last 6 user bits and the first 26 CRC bits
  localparam int LAST_BEAT = FRAME_BEATS - 1;
  localparam int TAIL_BITS = USER_BITS - 32 * LAST_BEAT;
  localparam int LAST_WORD = INFO_BITS / 32;

  typedef enum logic [1:0] {
    IDLE,
    FILLER,
    CHECK,
    SEND
  } state_t;

  state_t state;

  logic transfer;
  logic last_transfer;
  logic release_now;
  logic start_filler;
  logic start_check;
  logic       fetch;
  logic [7:0] fetch_address;
  logic       check_word_done;

  assign transfer = frm_tvalid & frm_tready;
  assign last_transfer = transfer & frm_tlast;
  assign release_now = last_transfer & (state == SEND);

  // placeholders ahead of and behind the stored frame
  logic        stored;
  logic [15:0] ahead;
  logic [15:0] behind;
  logic        held;
  logic        queue_behind;
  logic        queue_ahead;

  assign held = stored & ~release_now;
  assign queue_behind = tok_valid & held;
  assign queue_ahead = tok_valid & tok_placeholder & ~held;
  assign start_filler = (state == IDLE) & (ahead != '0);
  assign start_check = (state == IDLE) & (ahead == '0) & stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= 1'b0;
      ahead <= '0;
      behind <= '0;
    end else begin
      stored <= held | (tok_valid & ~tok_placeholder);
      if (release_now) begin
        ahead <= behind + 16'(queue_ahead);
        behind <= '0;
      end else begin
        ahead <= ahead - 16'(start_filler) + 16'(queue_ahead);
        behind <= behind + 16'(queue_behind);
      end
    end
  end

  // frame sequence
  logic [11:0] sequence_number;
  logic [7:0]  word;

  // decision read port, one request at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_rd_req <= 1'b0;
      dec_rd_addr <= '0;
    end else if (fetch) begin
      dec_rd_req <= 1'b1;
      dec_rd_addr <= fetch_address;
    end else if (dec_rd_gnt) begin
      dec_rd_req <= 1'b0;
    end
  end

  // CRC over the user bits, a byte a cycle and then the 6 tail bits one at a time
  logic        crc_clk;
  logic        crc_busy;
  logic [31:0] crc;
  logic [31:0] crc_byte;
  logic [31:0] crc_bit;
  logic [31:0] shift;
  logic [2:0]  steps;
  logic        bit_mode;
  logic        crc_error;
  logic        crc_failed;
  logic        check_data;

  crc32_update #(.WIDTH(8)) u_crc_byte (
    .crc_in  (crc),
    .data    (shift[31:24]),
    .crc_out (crc_byte)
  );

  crc32_update #(.WIDTH(1)) u_crc_bit (
    .crc_in  (crc),
    .data    (shift[31]),
    .crc_out (crc_bit)
  );

  assign check_data = (state == CHECK) & dec_rd_data_valid;
  assign check_word_done = crc_busy & (steps == '0);
  assign crc_failed = crc_error | (crc[5:0] != dec_rd_data[31:26]);

  // every clock gate also opens in reset, so that a simulation that starts with the reset already asserted,
  // and so sees no reset edge, still resets the gated registers
  clock_gate u_crc_gate (
    .clk       (clk),
    .enable    (start_check | (state == CHECK) | ~rst_n),
    .test_en   (test_en),
    .gated_clk (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_busy <= 1'b0;
      crc <= '1;
      shift <= '0;
      steps <= '0;
      bit_mode <= 1'b0;
      crc_error <= 1'b0;
    end else if (start_check) begin
      crc_busy <= 1'b0;
      crc <= '1;
      crc_error <= 1'b0;
    end else if (check_data) begin
      if (word == 8'(LAST_WORD)) begin
        crc_error <= crc_failed;
      end else begin
        crc_busy <= 1'b1;
        shift <= dec_rd_data;
        bit_mode <= word == 8'(LAST_BEAT);
        steps <= (word == 8'(LAST_BEAT)) ? 3'(TAIL_BITS) : 3'd4;
      end
    end else if (state == CHECK) begin
      if (steps != '0) begin
        crc <= bit_mode ? crc_bit : crc_byte;
        shift <= bit_mode ? {shift[30:0], 1'b0} : {shift[23:0], 8'd0};
        steps <= steps - 3'd1;
      end else if (crc_busy) begin
        crc_busy <= 1'b0;
        if (bit_mode) begin
          crc_error <= crc_error | (crc[31:6] != shift[31:6]);
        end
      end
    end
  end

  // read requests
  always_comb begin
    fetch = 1'b0;
    fetch_address = word + 8'd1;
    if (start_check || (check_data && word == 8'(LAST_WORD))) begin
      fetch = 1'b1;
      fetch_address = '0;
    end else if (state == CHECK) begin
      fetch = check_word_done;
    end else if (state == SEND) begin
      fetch = transfer & ~frm_tlast;
    end
  end

  // frame output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word <= '0;
      frm_tvalid <= 1'b0;
      frm_tlast <= 1'b0;
      frm_tuser <= '0;
    end else begin
      case (state)
        IDLE: begin
          word <= '0;
          if (start_filler) begin
            state <= FILLER;
            frm_tvalid <= 1'b1;
            frm_tlast <= 1'b0;
            frm_tuser <= {4'b1010, sequence_number};
          end else if (start_check) begin
            state <= CHECK;
          end
        end
        FILLER: begin
          if (transfer) begin
            word <= word + 8'd1;
            frm_tlast <= word == 8'(LAST_BEAT - 1);
            if (frm_tlast) begin
              state <= IDLE;
              frm_tvalid <= 1'b0;
            end
          end
        end
        CHECK: begin
          if (check_data && word == 8'(LAST_WORD)) begin
            state <= SEND;
            word <= '0;
            frm_tuser <= {crc_failed, crc_failed, 2'b00, sequence_number};
          end else if (fetch) begin
            word <= word + 8'd1;
          end
        end
        SEND: begin
          if (dec_rd_data_valid) begin
            frm_tvalid <= 1'b1;
            frm_tlast <= word == 8'(LAST_BEAT);
          end else if (transfer) begin
            frm_tvalid <= 1'b0;
            if (frm_tlast) begin
              state <= IDLE;
            end else begin
              word <= word + 8'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic data_clk;
  logic load_beat;

  assign load_beat = (state == SEND) & dec_rd_data_valid;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load_beat | start_filler | ~rst_n),
    .test_en   (test_en),
    .gated_clk (data_clk)
  );

  // bits 25:0 of the last beat are CRC bits on the read port and zero on the stream
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_tdata <= '0;
    end else if (start_filler) begin
      frm_tdata <= '0;
    end else if (word == 8'(LAST_BEAT)) begin
      frm_tdata <= {dec_rd_data[31:32-TAIL_BITS], {(32-TAIL_BITS){1'b0}}};
    end else begin
      frm_tdata <= dec_rd_data;
    end
  end

  assign stalled = frm_tvalid & ~frm_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
      dec_release <= 1'b0;
    end else begin
      dec_release <= release_now;
      if (last_transfer) begin
        sequence_number <= sequence_number + 12'd1;
      end
    end
  end

  // counters
  logic frames_clk;
  logic errors_clk;
  logic fillers_clk;

  clock_gate u_frames_gate (
    .clk       (clk),
    .enable    (last_transfer | ~rst_n),
    .test_en   (test_en),
    .gated_clk (frames_clk)
  );

  clock_gate u_errors_gate (
    .clk       (clk),
    .enable    ((last_transfer & frm_tuser[14]) | ~rst_n),
    .test_en   (test_en),
    .gated_clk (errors_clk)
  );

  clock_gate u_fillers_gate (
    .clk       (clk),
    .enable    ((last_transfer & frm_tuser[13]) | ~rst_n),
    .test_en   (test_en),
    .gated_clk (fillers_clk)
  );

  always_ff @(posedge frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_frames <= '0;
    end else begin
      cnt_frames <= cnt_frames + 32'd1;
    end
  end

  always_ff @(posedge errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_crc_errors <= '0;
    end else begin
      cnt_crc_errors <= cnt_crc_errors + 32'd1;
    end
  end

  always_ff @(posedge fillers_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_placeholders <= '0;
    end else begin
      cnt_placeholders <= cnt_placeholders + 32'd1;
    end
  end

endmodule
