// The truncated flag has no reader but the status latch of a decoded frame, and its register differs from a copy
// without reset only until its first load after a reset. So the copy without reset changes no output exactly when
// every status latch comes after a load since the last reset, which is the property below.
module flag_reset_formal (
  input logic        clk,
  input logic        rst_n,
  input logic        test_en,
  input logic        cnt_clear,
  input logic [3:0]  cfg_iterations,
  input logic [7:0]  cfg_slot_weight,
  input logic        cw_done,
  input logic        cw_done_half,
  input logic        cw_done_placeholder,
  input logic [12:0] cw_symbols_due,
  input logic        pass_done,
  input logic        dec_rd_gnt,
  input logic        dec_rd_data_valid,
  input logic [31:0] dec_rd_data,
  input logic        frm_tready
);

  flag_path u_path (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_en             (test_en),
    .cnt_clear           (cnt_clear),
    .cfg_iterations      (cfg_iterations),
    .cfg_slot_weight     (cfg_slot_weight),
    .cw_done             (cw_done),
    .cw_done_half        (cw_done_half),
    .cw_done_placeholder (cw_done_placeholder),
    .cw_symbols_due      (cw_symbols_due),
    .pass_done           (pass_done),
    .dec_rd_gnt          (dec_rd_gnt),
    .dec_rd_data_valid   (dec_rd_data_valid),
    .dec_rd_data         (dec_rd_data),
    .frm_tready          (frm_tready)
  );

  // the flag's load in the controller and the status latch in the reassembler, with the conditions of their RTL
  logic load;
  logic latch;
  logic loaded;

  assign load = u_path.u_ctrl.state == 2'd1 && pass_done
      && (u_path.u_ctrl.iteration == u_path.u_ctrl.iterations || !u_path.u_ctrl.time_left)
      && !u_path.u_ctrl.decisions_held;
  assign latch = u_path.u_frames.state == 2'd2 && u_path.u_frames.check_data
      && u_path.u_frames.word == 8'(scppm_pkg::INFO_BITS / 32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      loaded <= 1'b0;
    else if (load)
      loaded <= 1'b1;
  end

  // every trace starts in a core reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always @* if (!started) assume (!rst_n);

  always @* if (rst_n && latch) assert (loaded);

  // before the first load no decoded frame exists anywhere on the path, which makes the property inductive
  always @* if (rst_n && !loaded) begin
    assert (!u_path.u_ctrl.pass_decisions);
    assert (!u_path.u_ctrl.decisions_held);
    assert (!(u_path.u_ctrl.tok_valid && !u_path.u_ctrl.tok_placeholder));
    assert (!u_path.u_frames.stored);
    assert (u_path.u_frames.state != 2'd2 && u_path.u_frames.state != 2'd3);
  end

  // a decoded frame reaches its check, so the assumptions leave the property's antecedent reachable
  always @* cover (rst_n && loaded && u_path.u_frames.state == 2'd2);

endmodule
