module cal_lane_control
  import cal_pkg::*;
(
  input  logic              lane_clk,
  input  logic              lane_rst_n,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_enable,
  input  logic              test_mode,
  input  logic              cfg_record_enable,
  input  logic [SLICES-1:0] weight_valid,
  output logic              lane_clk_gated,
  output logic              lane_half_clk,
  output logic              half_phase,
  output logic              half_reset_n,
  output logic              lane_reset_n,
  output logic              lane_link_reset_n,
  output logic              core_reset_n,
  output logic              core_link_reset_n,
  output logic              record_enable,
  output logic              sts_ready,
  output logic [SLICES-1:0] sts_loaded
);

  logic divider_reset_n;
  logic lane_enable;
  logic half_enable;
  logic core_caught_reset_n;
  logic core_seen_edge_n;
  logic core_seen_reset_n;
  logic lane_seen_reset_n;
  logic record_enable_in;
  logic [SLICES-1:0] loaded_sync;

  // divider enables
  // These two flops reset asynchronously so that both clock branches run,
  // and the divided domain sees edges, while the lane is still in reset.
  cal_reset_sync u_divider_reset (
    .clk        (lane_clk),
    .rst_n      (lane_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (divider_reset_n)
  );

  always_ff @(posedge lane_clk or negedge divider_reset_n) begin
    if (!divider_reset_n) begin
      lane_enable <= 1'b0;
      half_enable <= 1'b0;
    end else begin
      lane_enable <= 1'b1;
      half_enable <= ~half_enable;
    end
  end

  // clock branches
  cal_clock_gate u_lane_gate (
    .clk         (lane_clk),
    .enable      (lane_enable),
    .test_enable (scan_enable),
    .gated_clk   (lane_clk_gated)
  );

  cal_clock_gate u_half_gate (
    .clk         (lane_clk),
    .enable      (half_enable),
    .test_enable (scan_enable),
    .gated_clk   (lane_half_clk)
  );

  // half_enable is high before exactly those lane edges that are also half-rate edges
  assign half_phase = half_enable;

  // lane resets, half-rate domain released first
  cal_reset_sync u_half_reset (
    .clk        (lane_half_clk),
    .rst_n      (lane_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (half_reset_n)
  );

  cal_reset_sync u_lane_reset (
    .clk        (lane_clk_gated),
    .rst_n      (half_reset_n),
    .test_mode  (test_mode),
    .sync_rst_n (lane_reset_n)
  );

  // core reset and the resets seen across the boundary
  cal_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_reset_n)
  );

  // The core reset reaches the lane side through a reset synchronizer with
  // asynchronous clear, which holds a core reset of any length, and one more
  // lane register, so that it asserts there on a lane edge as well as
  // releasing on one: every lane register, the weight load included, takes
  // one value of the link reset. A toggle that the core reset makes on the
  // core side passes a core edge and two lane registers, so the lane side
  // sees the reset no later than the toggle.
  cal_reset_sync u_core_caught_reset (
    .clk        (lane_clk_gated),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_caught_reset_n)
  );

  always_ff @(posedge lane_clk_gated) begin
    core_seen_edge_n <= core_caught_reset_n;
  end

  // scan takes the raw reset so that test patterns control it
  assign core_seen_reset_n = test_mode ? core_rst_n : core_seen_edge_n;

  // The lane reset reaches the core side through a plain synchronizer, so
  // that it asserts there on a core_clk edge as well as releasing on one:
  // every core register then takes one value of the link reset, including
  // those that only the core reset clears (credits, drop and acknowledge
  // pulses). The lane reset stays asserted for eight lane cycles after
  // lane_rst_n rises, so the core side never misses it.
  cal_sync u_lane_seen_reset (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (lane_reset_n),
    .q     (lane_seen_reset_n)
  );

  assign lane_link_reset_n = lane_reset_n & core_seen_reset_n;
  assign core_link_reset_n = core_reset_n & lane_seen_reset_n;

  // record enable
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      record_enable_in <= 1'b0;
    else
      record_enable_in <= cfg_record_enable;
  end

  cal_sync u_record_enable_sync (
    .clk   (lane_clk_gated),
    .rst_n (lane_link_reset_n),
    .d     (record_enable_in),
    .q     (record_enable)
  );

  // status
  // The valid bits hold their last value while the lane clock is stopped in
  // reset, so the loaded status also resets while the lane is seen in reset.
  for (genvar s = 0; s < SLICES; s++) begin : g_loaded
    cal_sync u_loaded_sync (
      .clk   (core_clk),
      .rst_n (core_link_reset_n),
      .d     (weight_valid[s]),
      .q     (loaded_sync[s])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sts_ready  <= 1'b0;
      sts_loaded <= '0;
    end else begin
      sts_ready  <= lane_seen_reset_n;
      sts_loaded <= loaded_sync;
    end
  end

endmodule
