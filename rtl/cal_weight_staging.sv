module cal_weight_staging
  import cal_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                core_reset_n,
  input  logic                                core_link_reset_n,
  input  logic                                scan_enable,
  input  logic                                wt_valid,
  input  logic [2:0]                          wt_slice,
  input  logic [3:0]                          wt_index,
  input  logic [WEIGHT_WIDTH-1:0]             wt_data,
  input  logic                                wt_last,
  output logic                                wt_credit,
  input  logic                                lane_clk,
  input  logic                                lane_reset_n,
  output logic                                load,
  output logic [2:0]                          load_slice,
  output logic [WEIGHTS*WEIGHT_WIDTH-1:0]     load_weights
);

  logic                    valid_in;
  logic [2:0]              slice_in;
  logic [3:0]              index_in;
  logic [WEIGHT_WIDTH-1:0] data_in;
  logic                    last_in;
  logic                    accept;

  logic [WEIGHT_WIDTH-1:0] buffer [WEIGHTS];
  logic [2:0]              buffer_slice;
  logic                    request;
  logic                    ack_sync;
  logic                    ack_seen;

  logic                    request_sync;
  logic                    ack;

  // core input registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      valid_in <= 1'b0;
    else
      valid_in <= wt_valid;
  end

  always_ff @(posedge core_clk) begin
    slice_in <= wt_slice;
    index_in <= wt_index;
    data_in  <= wt_data;
    last_in  <= wt_last;
  end

  // staging buffer
  // The top sends a slice only when it holds the lane's credit, so the
  // buffer is never written while the lane domain reads it.
  assign accept = valid_in && core_link_reset_n;

  for (genvar i = 0; i < WEIGHTS; i++) begin : g_entry
    logic                    entry_clk;
    logic [WEIGHT_WIDTH-1:0] stored;

    cal_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (accept && index_in == 4'(i)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= data_in;
    end

    assign buffer[i] = stored;
  end

  always_ff @(posedge core_clk) begin
    if (accept)
      buffer_slice <= slice_in;
  end

  // request toggle
  always_ff @(posedge core_clk) begin
    if (!core_link_reset_n)
      request <= 1'b0;
    else if (accept && last_in)
      request <= ~request;
  end

  cal_sync u_request_sync (
    .clk   (lane_clk),
    .rst_n (lane_reset_n),
    .d     (request),
    .q     (request_sync)
  );

  // lane side load and acknowledge
  // The link reset gates the load, since the weight bank, which it does not
  // clear, must not take a buffer that a reset cuts short. Its core part
  // asserts on a lane edge no later than the request toggle that the core
  // reset makes, and the lane's own reset also stops the lane clock.
  assign load = lane_reset_n && (request_sync ^ ack);
  assign load_slice = buffer_slice;

  for (genvar i = 0; i < WEIGHTS; i++) begin : g_weight
    assign load_weights[WEIGHT_WIDTH*i +: WEIGHT_WIDTH] = buffer[i];
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_reset_n)
      ack <= 1'b0;
    else
      ack <= request_sync;
  end

  cal_sync u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_link_reset_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // credit return
  always_ff @(posedge core_clk) begin
    if (!core_link_reset_n)
      ack_seen <= 1'b0;
    else
      ack_seen <= ack_sync;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      wt_credit <= 1'b0;
    else
      wt_credit <= ack_sync ^ ack_seen;
  end

endmodule
