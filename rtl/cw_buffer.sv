module cw_buffer
  import scppm_pkg::*;
#(
  parameter int ENGINE_COUNT = ENGINES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  input  logic                      cbw_valid,
  input  logic                      cbw_half,
  input  logic [11:0]               cbw_index,
  input  logic [15:0]               cbw_flags,

  input  logic                      cbr_valid,
  input  logic                      cbr_half,
  input  logic [11:0]               cbr_index,
  output logic [ENGINE_COUNT*16-1:0] cbr_flags
);

  localparam int WINDOW_SYMBOLS = CODEWORD_SYMBOLS / 2;

  // write address
  logic        write_upper;
  logic [10:0] write_offset;

  assign write_upper = cbw_index >= 12'(WINDOW_SYMBOLS);
  assign write_offset = 11'(write_upper ? cbw_index - 12'(WINDOW_SYMBOLS) : cbw_index);

  // read address
  logic        read_upper;
  logic [10:0] read_offset;

  if (ENGINE_COUNT == 2) begin : g_two_engines
    assign read_upper = 1'b0;
    assign read_offset = cbr_index[10:0];
  end else begin : g_one_engine
    assign read_upper = cbr_index >= 12'(WINDOW_SYMBOLS);
    assign read_offset = 11'(read_upper ? cbr_index - 12'(WINDOW_SYMBOLS) : cbr_index);
  end

  // read pipeline
  logic       read_valid_1;
  logic       read_half_1;
  logic [1:0] read_lane_1;
  logic       read_valid_2;
  logic       read_half_2;
  logic [1:0] read_lane_2;
  logic       read_half_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_half_1 <= 1'b0;
      read_lane_1 <= '0;
      read_valid_2 <= 1'b0;
      read_half_2 <= 1'b0;
      read_lane_2 <= '0;
      read_half_3 <= 1'b0;
    end else begin
      read_valid_1 <= cbr_valid;
      read_half_1 <= cbr_half;
      read_lane_1 <= read_offset[1:0];
      read_valid_2 <= read_valid_1;
      read_half_2 <= read_half_1;
      read_lane_2 <= read_lane_1;
      if (read_valid_2) begin
        read_half_3 <= read_half_2;
      end
    end
  end

  // half A is CB0 and CB1, half B is CB2 and CB3
  logic [3:0]  enable;
  logic        write [2];
  logic [8:0]  address [2];
  logic [15:0] data [2];
  logic [63:0] write_mask [2];
  logic [63:0] read_data [4];
  logic [15:0] symbol [4];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        write_here;
    logic        read_here;
    logic [1:0]  port_enable;
    logic        port_write;
    logic [8:0]  port_address;
    logic [15:0] port_data;
    logic [3:0]  port_lanes;
    logic        port_clk;
    logic        output_clk;
    logic [15:0] lower_symbol;
    logic [15:0] upper_symbol;

    assign write_here = cbw_valid & (cbw_half == 1'(h));
    assign read_here = cbr_valid & (cbr_half == 1'(h));

    // a write has priority over a read of the same half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_enable <= '0;
      end else if (write_here) begin
        port_enable <= {write_upper, ~write_upper};
      end else if (read_here) begin
        port_enable <= (ENGINE_COUNT == 2) ? 2'b11 : {read_upper, ~read_upper};
      end else begin
        port_enable <= '0;
      end
    end

    // every clock gate also opens in reset, so that a simulation that starts with the reset already
    // asserted, and so sees no reset edge, still resets the gated registers
  clock_gate u_port_gate (
      .clk       (clk),
      .enable    (write_here | read_here | ~rst_n),
      .test_en   (test_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        port_write <= 1'b0;
        port_address <= '0;
        port_data <= '0;
        port_lanes <= '0;
      end else begin
        port_write <= write_here;
        port_address <= write_here ? write_offset[10:2] : read_offset[10:2];
        port_data <= cbw_flags;
        port_lanes <= 4'b0001 << write_offset[1:0];
      end
    end

    assign enable[2*h +: 2] = port_enable;
    assign write[h] = port_write;
    assign address[h] = port_address;
    assign data[h] = port_data;

    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign write_mask[h][16*l +: 16] = {16{port_lanes[l]}};
    end

    clock_gate u_output_gate (
      .clk       (clk),
      .enable    ((read_valid_2 & (read_half_2 == 1'(h))) | ~rst_n),
      .test_en   (test_en),
      .gated_clk (output_clk)
    );

    // the lane select sits between the macro and its output register, inside the read data budget
    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        lower_symbol <= '0;
        upper_symbol <= '0;
      end else begin
        lower_symbol <= read_data[2*h][16*read_lane_2 +: 16];
        upper_symbol <= read_data[2*h+1][16*read_lane_2 +: 16];
      end
    end

    assign symbol[2*h] = lower_symbol;
    assign symbol[2*h+1] = upper_symbol;
  end

  // macros
  sram_512x64 u_cb0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data ({4{data[0]}}),
    .write_mask (write_mask[0]),
    .read_data  (read_data[0])
  );

  sram_512x64 u_cb1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data ({4{data[0]}}),
    .write_mask (write_mask[0]),
    .read_data  (read_data[1])
  );

  sram_512x64 u_cb2 (
    .clk        (clk),
    .enable     (enable[2]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data ({4{data[1]}}),
    .write_mask (write_mask[1]),
    .read_data  (read_data[2])
  );

  sram_512x64 u_cb3 (
    .clk        (clk),
    .enable     (enable[3]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data ({4{data[1]}}),
    .write_mask (write_mask[1]),
    .read_data  (read_data[3])
  );

  // engine outputs
  if (ENGINE_COUNT == 2) begin : g_two_outputs
    assign cbr_flags[15:0] = read_half_3 ? symbol[2] : symbol[0];
    assign cbr_flags[31:16] = read_half_3 ? symbol[3] : symbol[1];
  end else begin : g_one_output
    logic read_upper_1;
    logic read_upper_2;
    logic read_upper_3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_upper_1 <= 1'b0;
        read_upper_2 <= 1'b0;
        read_upper_3 <= 1'b0;
      end else begin
        read_upper_1 <= read_upper;
        read_upper_2 <= read_upper_1;
        if (read_valid_2) begin
          read_upper_3 <= read_upper_2;
        end
      end
    end

    assign cbr_flags = symbol[{read_half_3, read_upper_3}];
  end

endmodule
