`timescale 1ns / 1ps

module cal_reset_values_tb;

  import cal_pkg::*;

  localparam real LANE_PHASE_NS = 0.37;
  localparam int IDLE_CYCLES = 20;
  localparam int POP_CYCLES = 10;
  localparam int STREAM_CYCLES = 40;
  localparam int FIRST_POP_LIMIT = 20;

  logic lane_clk;
  logic core_clk;
  logic lane_rst_n;
  logic core_rst_n;

  logic lane_clk_gated;
  logic lane_link_reset_n;
  logic core_reset_n;
  logic core_link_reset_n;

  logic out_flush;
  logic out_start;
  logic out_enable;
  logic [ENTRY_WIDTH-1:0] write_data;
  logic [ENTRY_WIDTH-1:0] out_data;
  logic out_valid;
  logic sts_fifo_error;

  int errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 50)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string verdict(input int errors_before);
    return errors == errors_before ? "PASS" : "FAIL";
  endfunction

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

  // lane reset control and output FIFO, wired as in cal_lane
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
    .lane_reset_n      (),
    .lane_link_reset_n (lane_link_reset_n),
    .core_reset_n      (core_reset_n),
    .core_link_reset_n (core_link_reset_n),
    .record_enable     (),
    .sts_ready         (),
    .sts_loaded        ()
  );

  cal_out_fifo u_fifo (
    .lane_clk          (lane_clk_gated),
    .lane_reset_n      (lane_link_reset_n),
    .scan_enable       (1'b0),
    .write_data        (write_data),
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .core_link_reset_n (core_link_reset_n),
    .out_flush         (out_flush),
    .out_start         (out_start),
    .out_enable        (out_enable),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .sts_fifo_error    (sts_fifo_error)
  );

  // one numbered entry per lane cycle
  always @(posedge lane_clk_gated)
    write_data <= write_data + 1'b1;

  task automatic wait_links(input string when);
    for (int cycle = 0; cycle < 100 && !(core_link_reset_n && lane_link_reset_n); cycle++)
      @(posedge core_clk);
    if (!(core_link_reset_n && lane_link_reset_n))
      fail($sformatf("%s: the link resets stay asserted", when));
    repeat (4)
      @(posedge core_clk);
  endtask

  // the top's flush, then out_start as given
  task automatic flush(input logic start);
    @(posedge core_clk);
    out_flush <= 1'b1;
    out_start <= 1'b0;
    out_enable <= 1'b0;
    repeat (FLUSH_CYCLES)
      @(posedge core_clk);
    out_flush <= 1'b0;
    out_start <= start;
  endtask

  // With out_start low the write side writes nothing, so every pop finds the
  // FIFO empty and sets the error flag.
  task automatic expect_empty(input string when);
    int valid_cycles;
    int errors_before;
    errors_before = errors;
    valid_cycles = 0;
    repeat (IDLE_CYCLES)
      @(posedge core_clk);
    out_enable <= 1'b1;
    repeat (POP_CYCLES + 2) begin
      @(posedge core_clk);
      if (out_valid !== 1'b0)
        valid_cycles++;
    end
    out_enable <= 1'b0;
    if (valid_cycles > 0)
      fail($sformatf("%s: out_valid was high in %0d of %0d pops, so the write side wrote while out_start was low",
                     when, valid_cycles, POP_CYCLES));
    if (sts_fifo_error !== 1'b1)
      fail($sformatf("%s: sts_fifo_error is %b after %0d pops of an empty FIFO, not 1", when, sts_fifo_error, POP_CYCLES));
    $display("output FIFO %s: %s, out_valid high in %0d pops, sts_fifo_error %b",
             when, verdict(errors_before), valid_cycles, sts_fifo_error);
    @(posedge core_clk);
  endtask

  // While the core side is held in the link reset, the read pointer and the
  // write pointer that it sees are cleared, so the read side sees an empty
  // FIFO whatever the frozen write side holds.
  bit link_watch;
  int link_checks;
  int stale_checks;
  int link_failures;

  always @(posedge core_clk) begin
    if (link_watch && !core_link_reset_n) begin
      #0.1;
      link_checks++;
      if (u_fifo.write_gray[0] === 1'b1)
        stale_checks++;
      if (u_fifo.write_gray_sync !== '0 || u_fifo.read_gray !== '0 || u_fifo.empty !== 1'b1) begin
        link_failures++;
        if (link_failures == 1)
          fail($sformatf("link reset: the read side sees write pointer Gray %b, read pointer Gray %b, empty %b, with the write side at Gray %b; a core edge in the reset must clear both",
                         u_fifo.write_gray_sync, u_fifo.read_gray, u_fifo.empty, u_fifo.write_gray));
      end
    end
  end

  task automatic run_fifo();
    int errors_before;
    int first_pop;
    int gaps;
    bit frozen;

    out_flush = 0;
    out_start = 0;
    out_enable = 0;
    write_data = '0;
    link_watch = 0;
    link_checks = 0;
    stale_checks = 0;
    link_failures = 0;

    // Resets start high and fall just after time zero, so that every asynchronous clear sees an edge.
    core_rst_n = 1;
    lane_rst_n = 1;
    #0.1;
    core_rst_n = 0;
    lane_rst_n = 0;
    #20.0;
    core_rst_n = 1;
    #10.0;
    lane_rst_n = 1;
    wait_links("first reset");

    // out_start low after a flush
    flush(1'b0);
    expect_empty("after a flush with out_start low");

    // a core reset while out_start is high, out_start low after it
    flush(1'b0);
    @(posedge core_clk);
    #0.2;
    core_rst_n = 0;
    out_start = 1;
    #20.0;
    out_start = 0;
    #10.0;
    core_rst_n = 1;
    wait_links("core reset");
    expect_empty("after a core reset with out_start high in it");

    // an alignment, which must stream
    errors_before = errors;
    flush(1'b1);
    repeat (START_DELAY)
      @(posedge core_clk);
    out_enable <= 1'b1;
    first_pop = 0;
    for (int cycle = 1; cycle <= FIRST_POP_LIMIT && first_pop == 0; cycle++) begin
      @(posedge core_clk);
      if (out_valid === 1'b1)
        first_pop = cycle;
    end
    gaps = 0;
    repeat (STREAM_CYCLES) begin
      @(posedge core_clk);
      if (out_valid !== 1'b1)
        gaps++;
    end
    if (first_pop == 0)
      fail($sformatf("alignment: no out_valid within %0d core cycles of out_enable", FIRST_POP_LIMIT));
    else if (gaps > 0 || sts_fifo_error !== 1'b0)
      fail($sformatf("alignment: %0d of %0d cycles without out_valid after the first pop, sts_fifo_error %b",
                     gaps, STREAM_CYCLES, sts_fifo_error));
    $display("output FIFO alignment: %s, first pop %0d core cycles after out_enable, %0d gaps",
             verdict(errors_before), first_pop, gaps);

    // A lane reset stops the lane clock, which freezes the write pointer,
    // here with its Gray bit 0 high.
    errors_before = errors;
    frozen = 0;
    for (int cycle = 0; cycle < 40 && !frozen; cycle++) begin
      @(posedge lane_clk_gated);
      #0.1;
      if (u_fifo.write_gray[0] === 1'b1) begin
        link_watch = 1;
        lane_rst_n = 0;
        frozen = 1;
      end
    end
    if (!frozen)
      fail("lane reset: the write pointer's Gray bit 0 never rose while streaming");
    @(posedge core_clk);
    out_start <= 1'b0;
    out_enable <= 1'b0;
    #30.0;
    lane_rst_n = 1;
    wait_links("lane reset");
    link_watch = 0;
    if (stale_checks == 0)
      fail($sformatf("lane reset: none of %0d core edges in the link reset found the write pointer's Gray bit 0 high", link_checks));
    $display("output FIFO in the link reset: %s, %0d core edges checked, %0d with the write side's Gray bit 0 high, %0d with the FIFO not empty",
             verdict(errors_before), link_checks, stale_checks, link_failures);

    expect_empty("after a lane reset");
  endtask

  // test mode
  // The clocks stay low, so each reset can only pass straight through.
  logic test_lane_rst_n;
  logic test_core_rst_n;
  logic test_apb_rst_n;
  logic test_half_reset_n;
  logic test_lane_reset_n;
  logic test_lane_link_reset_n;
  logic test_lane_core_reset_n;
  logic test_lms_reset_n;
  logic test_core_reset_n;
  logic test_apb_reset_n;
  logic test_core_seen_reset_n;
  logic test_sync_reset_n;

  cal_lane_control u_test_control (
    .lane_clk          (1'b0),
    .lane_rst_n        (test_lane_rst_n),
    .core_clk          (1'b0),
    .core_rst_n        (test_core_rst_n),
    .scan_enable       (1'b0),
    .test_mode         (1'b1),
    .cfg_record_enable (1'b0),
    .weight_valid      ('0),
    .lane_clk_gated    (),
    .lane_half_clk     (),
    .half_phase        (),
    .half_reset_n      (test_half_reset_n),
    .lane_reset_n      (test_lane_reset_n),
    .lane_link_reset_n (test_lane_link_reset_n),
    .core_reset_n      (test_lane_core_reset_n),
    .core_link_reset_n (),
    .record_enable     (),
    .sts_ready         (),
    .sts_loaded        ()
  );

  cal_top_clocks u_test_clocks (
    .core_clk          (1'b0),
    .core_rst_n        (test_core_rst_n),
    .apb_clk           (1'b0),
    .apb_rst_n         (test_apb_rst_n),
    .scan_enable       (1'b0),
    .test_mode         (1'b1),
    .core_gated_clk    (),
    .lms_clk           (),
    .lms_reset_n       (test_lms_reset_n),
    .core_reset_n      (test_core_reset_n),
    .apb_reset_n       (test_apb_reset_n),
    .apb_seen_reset_n  (),
    .core_seen_reset_n (test_core_seen_reset_n)
  );

  cal_reset_sync u_test_sync (
    .clk        (1'b0),
    .rst_n      (test_core_rst_n),
    .test_mode  (1'b1),
    .sync_rst_n (test_sync_reset_n)
  );

  function automatic void check_passed(input string step, input string name, input logic value, input logic raw);
    if (value !== raw)
      fail($sformatf("test mode, %s: %s is %b with its raw reset at %b and no clock edge; it must pass the raw reset straight through",
                     step, name, value, raw));
  endfunction

  task automatic check_test_mode(input string step);
    #1.0;
    check_passed(step, "cal_reset_sync sync_rst_n", test_sync_reset_n, test_core_rst_n);
    check_passed(step, "lane divider_reset_n", u_test_control.divider_reset_n, test_lane_rst_n);
    check_passed(step, "lane half_reset_n", test_half_reset_n, test_lane_rst_n);
    check_passed(step, "lane lane_reset_n", test_lane_reset_n, test_lane_rst_n);
    check_passed(step, "lane core_reset_n", test_lane_core_reset_n, test_core_rst_n);
    check_passed(step, "lane core_caught_reset_n", u_test_control.core_caught_reset_n, test_core_rst_n);
    check_passed(step, "lane core_seen_reset_n", u_test_control.core_seen_reset_n, test_core_rst_n);
    check_passed(step, "lane lane_link_reset_n", test_lane_link_reset_n, test_lane_rst_n && test_core_rst_n);
    check_passed(step, "top divider_reset_n", u_test_clocks.divider_reset_n, test_core_rst_n);
    check_passed(step, "top lms_reset_n", test_lms_reset_n, test_core_rst_n);
    check_passed(step, "top core_reset_n", test_core_reset_n, test_core_rst_n);
    check_passed(step, "top apb_reset_n", test_apb_reset_n, test_apb_rst_n);
    check_passed(step, "top core_caught_reset_n", u_test_clocks.core_caught_reset_n, test_core_rst_n);
    check_passed(step, "top core_seen_reset_n", test_core_seen_reset_n, test_core_rst_n);
  endtask

  task automatic run_test_mode();
    int errors_before;
    errors_before = errors;

    test_lane_rst_n = 1;
    test_core_rst_n = 1;
    test_apb_rst_n = 1;
    check_test_mode("before any reset");

    test_core_rst_n = 0;
    check_test_mode("core reset asserted");
    test_core_rst_n = 1;
    check_test_mode("core reset released");
    test_lane_rst_n = 0;
    check_test_mode("lane reset asserted");
    test_lane_rst_n = 1;
    check_test_mode("lane reset released");
    test_apb_rst_n = 0;
    check_test_mode("apb reset asserted");
    test_apb_rst_n = 1;
    check_test_mode("apb reset released");
    test_lane_rst_n = 0;
    test_core_rst_n = 0;
    test_apb_rst_n = 0;
    check_test_mode("all resets asserted");
    test_core_rst_n = 1;
    check_test_mode("core reset released alone");
    test_lane_rst_n = 1;
    test_apb_rst_n = 1;
    check_test_mode("all resets released");

    $display("test mode, every reset synchronizer passes its raw reset: %s", verdict(errors_before));
  endtask

  initial begin
    #20000.0;
    fail("watchdog: the bench did not end within 20 us");
    $display("BENCH FAIL");
    $finish(0);
  end

  initial begin
    errors = 0;
    run_fifo();
    run_test_mode();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL, %0d checks failed", errors);
    $finish(0);
  end

endmodule
