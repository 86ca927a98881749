`timescale 1ns / 1ps

module cal_record_race_tb;

  import cal_pkg::*;

  localparam real LATE_NS = 0.3;
  localparam real LANE_PHASE_NS = 0.37;
  localparam real STEP_NS = 0.02;
  localparam int STEPS = 50;
  localparam int NUMBER_WIDTH = RECORD_WIDTH / 2;

  logic lane_clk;
  logic core_clk;
  logic lane_rst_n;
  logic core_rst_n;

  logic lane_clk_gated;
  logic lane_reset_n;
  logic lane_link_reset_n;
  logic core_reset_n;
  logic core_link_reset_n;
  logic core_link_reset_late_n;

  logic push;
  logic [RECORD_WIDTH-1:0] push_data;
  logic rec_credit;
  logic [RECORD_WIDTH-1:0] rec_data;
  logic rec_valid;

  int errors;
  bit pushing;
  int next_number;
  int last_applied;
  int applied;
  int step_pops;
  int race_pops;
  realtime fall_time;
  bit watch_fall;

  // clocks at 1.0 GHz, lane_clk rising 130 ps ahead of core_clk
  initial begin
    core_clk = 0;
    forever begin
      #0.5;
      core_clk = ~core_clk;
    end
  end

  initial begin
    lane_clk = 0;
    #(LANE_PHASE_NS);
    forever begin
      lane_clk = ~lane_clk;
      #0.5;
    end
  end

  cal_lane_control u_control (
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_enable       (1'b0),
    .test_mode         (1'b0),
    .cfg_record_enable (1'b0),
    .weight_valid      ('0),
    .lane_clk_gated    (lane_clk_gated),
    .lane_half_clk     (),
    .half_phase        (),
    .half_reset_n      (),
    .lane_reset_n      (lane_reset_n),
    .lane_link_reset_n (lane_link_reset_n),
    .core_reset_n      (core_reset_n),
    .core_link_reset_n (core_link_reset_n),
    .record_enable     (),
    .sts_ready         (),
    .sts_loaded        ()
  );

  // The late copy stands for the wire and logic delay after the point where
  // the design resolves the link reset. Its record outputs are not used, and
  // its credit counter stands for the credits of the early copy's FIFO.
  assign #(LATE_NS) core_link_reset_late_n = core_link_reset_n;

  cal_record_fifo u_fifo_early (
    .lane_clk          (lane_clk_gated),
    .lane_reset_n      (lane_link_reset_n),
    .scan_enable       (1'b0),
    .push              (push),
    .push_data         (push_data),
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .core_link_reset_n (core_link_reset_n),
    .rec_credit        (rec_credit),
    .rec_data          (rec_data),
    .rec_valid         (rec_valid),
    .sts_drop          ()
  );

  cal_record_fifo u_fifo_late (
    .lane_clk          (lane_clk_gated),
    .lane_reset_n      (lane_link_reset_n),
    .scan_enable       (1'b0),
    .push              (push),
    .push_data         (push_data),
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .core_link_reset_n (core_link_reset_late_n),
    .rec_credit        (rec_credit),
    .rec_data          (),
    .rec_valid         (),
    .sts_drop          ()
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic logic [RECORD_WIDTH-1:0] record_of(input int number);
    return {NUMBER_WIDTH'(number), ~NUMBER_WIDTH'(number)};
  endfunction

  // records, one per lane cycle, each with its own number
  always @(posedge lane_clk_gated) begin
    if (pushing && lane_link_reset_n) begin
      push <= 1'b1;
      push_data <= record_of(next_number);
      next_number <= next_number + 1;
    end else begin
      push <= 1'b0;
    end
  end

  // the top's two-entry buffer, which moves one record out per cycle and
  // returns a credit for it
  logic [RECORD_WIDTH-1:0] buffer [$];

  always @(posedge core_clk) begin
    logic [RECORD_WIDTH-1:0] record;
    int number;
    rec_credit <= 1'b0;
    if (!core_reset_n) begin
      buffer.delete();
    end else begin
      if (buffer.size() > 0) begin
        record = buffer.pop_front();
        number = int'(record[RECORD_WIDTH-1:RECORD_WIDTH-NUMBER_WIDTH]);
        if (record[RECORD_WIDTH-1:RECORD_WIDTH-NUMBER_WIDTH] != ~record[NUMBER_WIDTH-1:0])
          fail($sformatf("record 0x%09h was never pushed", record));
        else if (number <= last_applied)
          fail($sformatf("record %0d is applied after record %0d", number, last_applied));
        else if (number >= next_number)
          fail($sformatf("record %0d is applied before it was pushed", number));
        last_applied = number;
        applied++;
        rec_credit <= 1'b1;
      end
      if (rec_valid) begin
        if (buffer.size() >= REC_CREDITS)
          fail("a record arrived with no free entry in the top's buffer");
        else
          buffer.push_back(rec_data);
      end
    end
  end

  // pops before each reset, and pops of the late copy at an edge where only
  // the early copy sees the link reset
  always @(posedge core_clk) begin
    if (u_fifo_early.pop)
      step_pops++;
    if (watch_fall && !core_link_reset_n && core_link_reset_late_n && u_fifo_late.pop)
      race_pops++;
  end

  initial begin
    #20000.0;
    fail("watchdog: the sweep did not end within 20 us");
    $display("BENCH FAIL");
    $finish(0);
  end

  initial begin
    errors = 0;
    pushing = 0;
    push = 0;
    push_data = '0;
    rec_credit = 0;
    next_number = 1;
    last_applied = 0;
    applied = 0;
    race_pops = 0;
    watch_fall = 0;

    // core and lane resets fall just after time zero, so that every asynchronous clear sees an edge
    core_rst_n = 1;
    lane_rst_n = 1;
    #0.1;
    core_rst_n = 0;
    lane_rst_n = 0;
    #20.0;
    core_rst_n = 1;
    #10.0;
    lane_rst_n = 1;
    #40.0;

    // one lane reset per step, its fall moved through the core period
    for (int step = 0; step < STEPS; step++) begin
      pushing = 1;
      step_pops = 0;
      repeat (30)
        @(posedge core_clk);
      if (step_pops == 0)
        fail($sformatf("step %0d: no record was popped before the lane reset", step));

      // the fall comes just before an edge at which the FIFO pops
      #((step + 0.5) * STEP_NS);
      while (!u_fifo_early.pop)
        #1.0;
      fall_time = $realtime;
      watch_fall = 1;
      lane_rst_n = 0;
      pushing = 0;
      #10.0;
      watch_fall = 0;
      lane_rst_n = 1;

      // No record is pushed after the reset, because the copies would then
      // pop apart and the late copy's credits would come back.
      repeat (60)
        @(posedge core_clk);
      #0.1;
      if (buffer.size() != 0)
        fail($sformatf("step %0d: %0d records stay in the top's buffer", step, buffer.size()));
      if (u_fifo_late.credits != REC_CREDITS - buffer.size())
        fail($sformatf("step %0d, lane reset at %0.3f ns: the lane holds %0d record credits for %0d free entries of the top's buffer",
                       step, fall_time, u_fifo_late.credits, REC_CREDITS - buffer.size()));
    end

    $display("summary: %0d steps of %0.3f ns, %0d records pushed, %0d applied, %0d pops at an edge between the two resets",
             STEPS, STEP_NS, next_number - 1, applied, race_pops);
    if (applied == 0)
      fail("no record was applied");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
