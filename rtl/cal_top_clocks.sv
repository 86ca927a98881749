module cal_top_clocks (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic scan_enable,
  input  logic test_mode,
  output logic core_gated_clk,
  output logic lms_clk,
  output logic lms_reset_n,
  output logic core_reset_n,
  output logic apb_reset_n,
  output logic apb_seen_reset_n,
  output logic core_seen_reset_n
);

  logic       divider_reset_n;
  logic       core_enable;
  logic [3:0] lms_phase;
  logic       core_caught_reset_n;
  logic       core_seen_edge_n;

  // divider enables
  // These flops reset asynchronously and are released first, so that both
  // clock branches run while the core and lms domains are still in reset.
  cal_reset_sync u_divider_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (divider_reset_n)
  );

  always_ff @(posedge core_clk or negedge divider_reset_n) begin
    if (!divider_reset_n)
      lms_phase <= 4'b0001;
    else
      lms_phase <= {lms_phase[2:0], lms_phase[3]};
  end

  // The twin gate's enable is a kit flop whose output stays 1, reset included,
  // so the core clock runs through a core reset and the synchronous reset
  // clears the outputs while the reset is held. Inferred, synthesis would
  // fold it to a tie, and a gate with a tied enable passes no edge in timing.
  DFFASRHQNx1_ASAP7_75t_R u_core_enable (
    .CLK    (core_clk),
    .D      (1'b0),
    .RESETN (divider_reset_n),
    .SETN   (1'b1),
    .QN     (core_enable)
  );

  // clock branches
  cal_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (core_enable),
    .test_enable (scan_enable),
    .gated_clk   (core_gated_clk)
  );

  cal_clock_gate u_lms_gate (
    .clk         (core_clk),
    .enable      (lms_phase[3]),
    .test_enable (scan_enable),
    .gated_clk   (lms_clk)
  );

  // domain resets, lms released before core
  cal_reset_sync u_lms_reset (
    .clk        (lms_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (lms_reset_n)
  );

  cal_reset_sync u_core_reset (
    .clk        (core_gated_clk),
    .rst_n      (lms_reset_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_n)
  );

  cal_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (apb_reset_n)
  );

  // resets seen across the apb crossing
  // Each side takes the far domain's released reset, so it leaves reset
  // only after the far side has. The core side takes the apb reset through a
  // plain synchronizer, so that it also asserts on a core edge and the
  // registers that it does not clear see one value of it. The apb reset
  // lasts at least two apb cycles, so the core side never misses it.
  cal_sync u_apb_seen_reset (
    .clk   (core_gated_clk),
    .rst_n (core_reset_n),
    .d     (apb_reset_n),
    .q     (apb_seen_reset_n)
  );

  // The apb side takes the core reset through a reset synchronizer with
  // asynchronous clear, which holds a core reset of any length, and one more
  // apb register, so that it asserts on an apb edge and the answer logic
  // takes one value of it. The answer toggle that the core reset clears
  // passes a core edge and two apb registers, so the apb side sees the reset
  // no later than the toggle.
  cal_reset_sync u_core_caught_reset (
    .clk        (apb_clk),
    .rst_n      (core_reset_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_caught_reset_n)
  );

  always_ff @(posedge apb_clk) begin
    core_seen_edge_n <= core_caught_reset_n;
  end

  // scan takes the raw reset so that test patterns control it
  assign core_seen_reset_n = test_mode ? core_reset_n : core_seen_edge_n;

endmodule
