module cal_top_tb;

  import cal_pkg::*;
  import cal_tb_pkg::*;

  // run settings
  string test;
  real period_ns;
  real watchdog_ns;
  real lane_start [8];
  int late_lane;
  real late_ns;
  bit clocks_ready;
  int errors;

  // clocks and resets
  logic core_clk;
  logic apb_clk;
  logic [7:0] lane_clk;
  logic core_rst_n;
  logic apb_rst_n;
  logic [7:0] lane_rst_n;

  // converters
  logic [103:0] adc_decision [8];
  logic [15:0] adc_reference [8];
  logic [7:0] adc_strobe;
  logic [7:0] adc_half_clk;
  int converter_mode [8];
  bit strobe_on [8];
  int strobe_spacing [8];
  int first_gap [8];
  int strobe_limit [8];
  int strobe_count [8];

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // output and scan
  logic [511:0] dout_data;
  logic dout_valid;
  logic scan_enable;
  logic test_mode;
  logic [36:0] scan_in;
  logic [36:0] scan_out;

  initial begin
    core_clk = 0;
    apb_clk = 0;
    lane_clk = '0;

    // Resets start high and fall just after time zero, because simulators act on an asynchronous reset only at its
    // falling edge.
    core_rst_n = 1;
    apb_rst_n = 1;
    lane_rst_n = '1;

    scan_enable = 0;
    test_mode = 0;
    scan_in = '0;
    clocks_ready = 0;
    errors = 0;
    late_lane = -1;
    late_ns = 0.0;
    for (int n = 0; n < 8; n++) begin
      converter_mode[n] = MODE_PHYSICAL;
      strobe_on[n] = 0;
      strobe_spacing[n] = 1024;
      first_gap[n] = 16;
      strobe_limit[n] = 32'h7fff_ffff;
      lane_start[n] = 0.07 + 0.113 * n;
    end
  end

  // lane clocks at the core period, each with its own phase
  bit core_hold;
  initial begin
    core_hold = 0;
    wait (clocks_ready);
    forever begin
      #(period_ns / 2.0);
      core_clk = !core_hold;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // a held lane clock skips whole cycles and keeps its phase
  bit lane_hold [8];
  for (genvar n = 0; n < 8; n++) begin : g_clock
    initial begin
      lane_hold[n] = 0;
      wait (clocks_ready);
      #(lane_start[n]);
      forever begin
        lane_clk[n] = !lane_hold[n];
        #(period_ns / 2.0);
        lane_clk[n] = 0;
        #(period_ns / 2.0);
      end
    end
  end

  initial begin
    wait (clocks_ready);
    #0.37;
    forever begin
      apb_clk = 1;
      #5.0;
      apb_clk = 0;
      #5.0;
    end
  end

  cal_top dut (
    .lane0_clk              (lane_clk[0]),
    .lane0_rst_n            (lane_rst_n[0]),
    .lane0_adc_decision     (adc_decision[0]),
    .lane0_adc_reference    (adc_reference[0]),
    .lane0_adc_strobe       (adc_strobe[0]),
    .lane0_adc_half_clk     (adc_half_clk[0]),
    .lane1_clk              (lane_clk[1]),
    .lane1_rst_n            (lane_rst_n[1]),
    .lane1_adc_decision     (adc_decision[1]),
    .lane1_adc_reference    (adc_reference[1]),
    .lane1_adc_strobe       (adc_strobe[1]),
    .lane1_adc_half_clk     (adc_half_clk[1]),
    .lane2_clk              (lane_clk[2]),
    .lane2_rst_n            (lane_rst_n[2]),
    .lane2_adc_decision     (adc_decision[2]),
    .lane2_adc_reference    (adc_reference[2]),
    .lane2_adc_strobe       (adc_strobe[2]),
    .lane2_adc_half_clk     (adc_half_clk[2]),
    .lane3_clk              (lane_clk[3]),
    .lane3_rst_n            (lane_rst_n[3]),
    .lane3_adc_decision     (adc_decision[3]),
    .lane3_adc_reference    (adc_reference[3]),
    .lane3_adc_strobe       (adc_strobe[3]),
    .lane3_adc_half_clk     (adc_half_clk[3]),
    .lane4_clk              (lane_clk[4]),
    .lane4_rst_n            (lane_rst_n[4]),
    .lane4_adc_decision     (adc_decision[4]),
    .lane4_adc_reference    (adc_reference[4]),
    .lane4_adc_strobe       (adc_strobe[4]),
    .lane4_adc_half_clk     (adc_half_clk[4]),
    .lane5_clk              (lane_clk[5]),
    .lane5_rst_n            (lane_rst_n[5]),
    .lane5_adc_decision     (adc_decision[5]),
    .lane5_adc_reference    (adc_reference[5]),
    .lane5_adc_strobe       (adc_strobe[5]),
    .lane5_adc_half_clk     (adc_half_clk[5]),
    .lane6_clk              (lane_clk[6]),
    .lane6_rst_n            (lane_rst_n[6]),
    .lane6_adc_decision     (adc_decision[6]),
    .lane6_adc_reference    (adc_reference[6]),
    .lane6_adc_strobe       (adc_strobe[6]),
    .lane6_adc_half_clk     (adc_half_clk[6]),
    .lane7_clk              (lane_clk[7]),
    .lane7_rst_n            (lane_rst_n[7]),
    .lane7_adc_decision     (adc_decision[7]),
    .lane7_adc_reference    (adc_reference[7]),
    .lane7_adc_strobe       (adc_strobe[7]),
    .lane7_adc_half_clk     (adc_half_clk[7]),
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .apb_clk                (apb_clk),
    .apb_rst_n              (apb_rst_n),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_pstrb              (apb_pstrb),
    .apb_pprot              (apb_pprot),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .dout_data              (dout_data),
    .dout_valid             (dout_valid),
    .scan_enable            (scan_enable),
    .test_mode              (test_mode),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  for (genvar n = 0; n < 8; n++) begin : g_converter
    cal_tb_converter #(
      .LANE (n)
    ) u_converter (
      .half_clk     (adc_half_clk[n]),
      .lane_rst_n   (lane_rst_n[n]),
      .mode         (converter_mode[n]),
      .strobe_on    (strobe_on[n]),
      .spacing      (strobe_spacing[n]),
      .first_gap    (first_gap[n]),
      .limit        (strobe_limit[n]),
      .decision     (adc_decision[n]),
      .reference    (adc_reference[n]),
      .strobe       (adc_strobe[n]),
      .strobe_count (strobe_count[n])
    );
  end

  cal_tb_apb_master u_apb (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  cal_tb_checker u_checker (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .dout_valid (dout_valid),
    .dout_data  (dout_data),
    .lane_clk   (lane_clk),
    .half_clk   (adc_half_clk),
    .lane_rst_n (lane_rst_n),
    .decision   (adc_decision),
    .reference  (adc_reference),
    .strobe     (adc_strobe)
  );

  // reporting

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_checker.model.errors + bound_errors;
    $display("summary: test %s, %0d samples checked, %0d valid cycles, %0d errors", test, u_checker.model.samples_checked,
             u_checker.model.valid_cycles, total);
    for (int n = 0; n < 8; n++)
      $display("summary: lane %0d strobes %0d records %0d alignments %0d latency %0.3f ns", n, u_checker.model.total_strobes(n),
               u_checker.model.total_records(n), u_checker.model.alignments[n], u_checker.model.latency[n]);
    $display("summary: longest APB wait %0d cycles", u_apb.longest_wait);
    $display("summary: %0d adc_half_clk edges checked at the lane pins", u_checker.half_edges);
    if (capture_edges > 0)
      $display("summary: capture registers checked at %0d lane edges", capture_edges);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s did not end within %0.0f ns", test, watchdog_ns));
    finish_run();
  end

  // the stream must stay off while a lane is not loaded
  bit stream_held;
  always @(negedge core_clk)
    if (stream_held && dout_valid)
      fail("dout_valid is high while a lane's weights are not loaded");

  // Every stop is followed by a whole alignment, so dout_valid stays low at least through the flush, the start
  // delay, the lane's input register and its first pop.
  int low_cycles;
  bit was_valid;
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      was_valid = 0;
    end else if (dout_valid) begin
      if (was_valid && low_cycles > 0 && low_cycles < FLUSH_CYCLES + START_DELAY + 2)
        fail($sformatf("dout_valid was low for only %0d core cycles between two stream runs", low_cycles));
      was_valid = 1;
      low_cycles = 0;
    end else begin
      low_cycles++;
    end
  end

  // control outputs are known once the resets have acted
  bit known_check;
  always @(negedge core_clk)
    if (known_check && $isunknown({dout_valid, apb_pready, apb_pslverr, adc_half_clk}))
      fail("a control output is unknown after reset");

  // reset events in the log, and the output while the core is in reset
  always @(core_rst_n or apb_rst_n or lane_rst_n)
    if (known_check)
      $display("resets at %0.3f ns: core %b apb %b lanes %b", $realtime, core_rst_n, apb_rst_n, lane_rst_n);

  // APB access

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] read_data, output bit error);
    bit completed;
    @(posedge apb_clk);
    #1;
    u_apb.transfer(write, address, data, strobe, read_data, error, completed);
    if (!completed)
      fail($sformatf("APB %s of 0x%03h did not complete", write ? "write" : "read", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, '0, 4'b0000, data, error);
    if (error)
      fail($sformatf("APB read of 0x%03h answered with pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, data, 4'b1111, unused, error);
    if (error)
      fail($sformatf("APB write of 0x%03h answered with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
  endtask

  // an access that must fail with pslverr, reading 0
  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [3:0] strobe);
    logic [31:0] data;
    bit error;
    apb_access(write, address, 32'hdead_beef, strobe, data, error);
    if (!error)
      fail($sformatf("APB %s of 0x%03h with strobe %b was answered without pslverr", write ? "write" : "read", address, strobe));
    if (!write && data != '0)
      fail($sformatf("unmapped read of 0x%03h returned 0x%08h", address, data));
  endtask

  function automatic logic [31:0] window_address(input int n, input int word);
    return {21'b0, 3'(n), 8'(word)};
  endfunction

  task automatic window_read(input int n, input int word, output logic [31:0] data);
    apb_write(REG_WIN_ADDR, window_address(n, word));
    apb_read(REG_WIN_DATA, data);
  endtask

  task automatic window_write(input int n, input int word, input logic [31:0] value);
    apb_write(REG_WIN_ADDR, window_address(n, word));
    apb_write(REG_WIN_DATA, value);
    u_checker.model.write_word(n, word, value);
  endtask

  task automatic window_check(input int n, input int word);
    logic [31:0] data;
    window_read(n, word, data);
    if (data != u_checker.model.word_of(n, word))
      fail($sformatf("SRAM %0d word %0d reads 0x%08h, the model gives 0x%08h", n, word, data, u_checker.model.word_of(n, word)));
  endtask

  // test steps

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // wait until the checker has aligned to every lane's stream
  task automatic wait_stream(input real bound_ns, output real taken_ns);
    realtime start;
    bit ready;
    start = $realtime;
    forever begin
      @(negedge core_clk);
      ready = u_checker.model.valid_run >= 32;
      for (int n = 0; n < 8; n++)
        if (!u_checker.model.aligned[n])
          ready = 0;
      if (ready)
        break;
      if ($realtime - start > bound_ns) begin
        fail($sformatf("the stream did not come up within %0.0f ns", bound_ns));
        break;
      end
    end
    taken_ns = $realtime - start;
  endtask

  task automatic stream_up(input real bound_ns);
    real taken_ns;
    wait_stream(bound_ns, taken_ns);
    $display("stream aligned at %0.0f ns, %0.0f ns after the wait began", $realtime, taken_ns);
    u_checker.model.expect_stream = 1;
  endtask

  task automatic strobes_off();
    for (int n = 0; n < 8; n++)
      strobe_on[n] = 0;
    wait_ns(10.0);
  endtask

  // every record made so far has been applied and its weights sent
  task automatic quiesce();
    strobes_off();
    wait_ns(1500.0);
    if (u_checker.model.records_pending())
      fail("bench: records still pending after the strobes stopped");
  endtask

  function automatic logic [31:0] ctrl_value(input bit stream_enable, input bit lms_enable, input int mu);
    return {23'b0, 5'(mu), 2'b00, lms_enable, stream_enable};
  endfunction

  // strobes stop first, so that the model knows for every strobe whether it makes a record
  task automatic set_records(input bit on, input int mu);
    strobes_off();
    apb_write(REG_CTRL, ctrl_value(1, on, mu));
    wait_ns(100.0);
    u_checker.model.mu = mu;
    for (int n = 0; n < 8; n++)
      u_checker.model.record_expect[n] = on;
  endtask

  task automatic start_strobes(input int n, input int spacing);
    strobe_spacing[n] = spacing;
    strobe_on[n] = 1;
  endtask

  task automatic staggered_strobes(input int spacing);
    for (int n = 0; n < 8; n++) begin
      start_strobes(n, spacing);
      wait_ns(2.0 * spacing / 8.0);
    end
  endtask

  // exactly count more strobes, then none
  task automatic strobe_burst(input int n, input int spacing, input int count);
    strobe_limit[n] = strobe_count[n] + count;
    start_strobes(n, spacing);
  endtask

  task automatic end_burst(input int n);
    wait_strobes(n, strobe_limit[n]);
    strobe_on[n] = 0;
    strobe_limit[n] = 32'h7fff_ffff;
  endtask

  task automatic wait_strobes(input int n, input int count);
    while (strobe_count[n] < count)
      @(posedge adc_half_clk[n]);
  endtask

  task automatic wait_save();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[2] && polls < 400);
    if (status[2])
      fail("SAVE did not finish");
  endtask

  task automatic count_throughput();
    int valid;
    valid = 0;
    for (int cycle = 0; cycle < 1000; cycle++) begin
      @(negedge core_clk);
      if (dout_valid)
        valid++;
    end
    $display("FIGURE samples_per_kcycle %0d", 32 * valid);
    if (valid != 1000)
      fail($sformatf("dout_valid was high in %0d of 1000 core cycles", valid));
  endtask

  task automatic check_drops(input logic [31:0] expected0, input logic [31:0] expected1);
    apb_expect(REG_DROPS0, expected0, '1);
    apb_expect(REG_DROPS1, expected1, '1);
  endtask

  // resets asserted just after time zero, released in the order APB, core, lanes
  task automatic bring_up(input real bound_ns);
    wait_ns(0.1);
    core_rst_n = 0;
    apb_rst_n = 0;
    lane_rst_n = '0;
    if (late_lane >= 0)
      late_clock();
    wait_ns(39.9);
    apb_rst_n = 1;
    wait_ns(10.0);
    core_rst_n = 1;
    wait_ns(10.0);
    lane_rst_n = '1;
    wait_ns(30.0);
    known_check = 1;
    u_checker.model.monitor_on = 1;
    stream_up(bound_ns);
  endtask

  // Flops start at random values in simulation, and the lane's reset synchronizer, whose reset input is the half-rate
  // synchronizer's output, can start released while that input is already low. A chip's level-sensitive clear rules
  // that state out, but a simulator clears the flop only on an edge or on a clock that runs. So the late lane is
  // released once with its clock running and asserted again, before its clock stops for late_ns.
  task automatic late_clock();
    fork
      begin
        wait_ns(10.0);
        lane_rst_n[late_lane] = 1;
        wait_ns(20.0);
        lane_rst_n[late_lane] = 0;
        lane_hold[late_lane] = 1;
        wait_ns(late_ns);
        lane_hold[late_lane] = 0;
      end
    join_none
  endtask

  // the access that starts in the first APB cycle after a reset ends
  task automatic first_access(input logic [11:0] address, output logic [31:0] data, output bit error, output bit completed);
    u_apb.wait_limit = 100;
    u_apb.transfer(0, address, '0, 4'b0000, data, error, completed);
    u_apb.wait_limit = 1000;
    if (!completed)
      fail($sformatf("the first APB access after the reset, a read of 0x%03h, did not complete", address));
  endtask

  // tests

  task automatic test_workload();
    set_records(1, 5);
    staggered_strobes(1024);
    count_throughput();
    wait_ns(3000.0);
    quiesce();
    check_drops('0, '0);
    apb_expect(REG_ERRORS, 32'h0000_ff00, 32'h0000_ff01);
    apb_expect(REG_STATUS, 32'h0000_ff09, 32'h0000_ff0f);
    for (int n = 0; n < 8; n++) begin
      window_check(n, 15);
      if (u_checker.model.total_records(n) < 2)
        fail($sformatf("lane %0d made only %0d records", n, u_checker.model.total_records(n)));
    end
  endtask

  // sign-data LMS compared exactly, with one lane strobing fast and two at the normal spacing
  task automatic test_lms();
    set_records(1, 4);
    start_strobes(2, 160);
    wait_ns(500.0);
    start_strobes(0, 1024);
    wait_ns(700.0);
    start_strobes(7, 1024);
    wait_ns(8000.0);
    quiesce();
    check_drops('0, '0);
    for (int i = 0; i < 16; i++)
      window_check(2, i);
    for (int s = 1; s < 8; s++)
      window_check(2, 16 * s + 15);
    window_check(0, 12);
    for (int s = 0; s < 8; s++) begin
      if (u_checker.model.records[0 * 8 + s] > 0)
        window_check(0, 16 * s + 15);
      if (u_checker.model.records[7 * 8 + s] > 0)
        window_check(7, 16 * s + 15);
    end
    if (u_checker.model.total_records(7) < 3)
      fail($sformatf("bench: lane 7 made only %0d records", u_checker.model.total_records(7)));
    if (u_checker.model.total_records(2) < 24)
      fail($sformatf("lane 2 made only %0d records", u_checker.model.total_records(2)));
  endtask

  // records exactly once, and drops counted when strobes outrun the engine
  task automatic test_strobes();
    logic [31:0] data;
    int applied;
    int made;
    int dropped;
    for (int n = 0; n < 8; n++)
      converter_mode[n] = MODE_FIXED;
    set_records(1, 16);

    // one lane, strobes faster than the normal spacing but within the engine's rate
    start_strobes(5, 100);
    wait_strobes(5, 16);
    strobe_on[5] = 0;
    wait_ns(1500.0);
    check_drops('0, '0);
    for (int s = 0; s < 8; s++) begin
      if (u_checker.model.records[5 * 8 + s] != 2)
        fail($sformatf("bench: lane 5 slice %0d has %0d records, 2 planned", s, u_checker.model.records[5 * 8 + s]));
      window_check(5, 16 * s + 15);
    end
    window_check(5, 16 * 3 + 13);

    // two lanes strobing every 4 half-rate cycles
    u_checker.model.model_on[1] = 0;
    u_checker.model.model_on[6] = 0;
    start_strobes(1, 4);
    start_strobes(6, 4);
    wait_strobes(1, 100);
    strobe_on[1] = 0;
    wait_strobes(6, 320);
    strobe_on[6] = 0;
    wait_ns(1500.0);
    apb_read(REG_DROPS0, data);
    dropped = data[15:8];
    if (data[7:0] != 0 || data[31:16] != 0)
      fail($sformatf("DROPS0 is 0x%08h; only lane 1 strobed fast", data));
    apb_read(REG_DROPS1, data);
    if (data[23:16] != 8'hff)
      fail($sformatf("DROPS1 is 0x%08h; lane 6 dropped more than 255 records, so its count must saturate at 255", data));
    if (data[15:0] != 0 || data[31:24] != 0)
      fail($sformatf("DROPS1 is 0x%08h; only lane 6 strobed fast", data));

    // each applied record adds 3 to the offset accumulator of its slice
    applied = 0;
    made = 0;
    for (int s = 0; s < 8; s++) begin
      int count;
      window_read(1, 16 * s + 15, data);
      count = int'(data) / 3;
      if (int'(data) % 3 != 0 || count > u_checker.model.strobes[1 * 8 + s] || int'(data) < 0)
        fail($sformatf("lane 1 slice %0d offset accumulator is 0x%08h after %0d strobes", s, data, u_checker.model.strobes[1 * 8 + s]));
      applied += count;
      made += u_checker.model.strobes[1 * 8 + s];
    end
    $display("lane 1: %0d strobes, %0d records applied, %0d dropped", made, applied, dropped);
    if (applied + dropped != made)
      fail($sformatf("lane 1: %0d records applied and %0d dropped, but %0d strobes made records", applied, dropped, made));
    if (dropped == 0)
      fail("lane 1 strobed every 4 half-rate cycles without a drop");

    apb_write(REG_DROPS0, 32'h0000_0001);
    apb_write(REG_DROPS1, 32'h0000_0000);
    check_drops('0, '0);
  endtask

  task automatic test_reset_lane();
    logic [31:0] data;
    bit error;
    bit completed;
    real taken_ns;
    int target;
    set_records(1, 5);
    staggered_strobes(1024);

    // lane 3 goes quiet, and a window write must not reach its weights before the resend
    strobe_on[3] = 0;
    wait_ns(1500.0);
    target = 16 * 2 + 15;
    window_write(3, target, u_checker.model.accumulator[3 * 128 + target] + (32'd37 << ACC_SHIFT));
    wait_ns(500.0);

    u_checker.model.expect_stream = 0;
    first_gap[3] = 16;
    strobe_on[3] = 1;
    target = strobe_count[3] + 1;
    @(posedge lane_clk[3]);
    #0.3;
    lane_rst_n[3] = 0;
    wait_ns(20.0);
    apb_expect(REG_STATUS, 32'h0000_f700, 32'h0000_ff0f);
    apb_expect(REG_LOADED0, 32'h00ff_ffff, '1);
    wait_ns(60.0);
    @(posedge apb_clk);
    #1;
    lane_rst_n[3] = 1;
    first_access(REG_STATUS, data, error, completed);
    if (error)
      fail("STATUS read after the lane reset answered with pslverr");

    // the strobe 16 words after the restart refers to slice 0 and finds it unloaded
    wait_strobes(3, target);
    strobe_on[3] = 0;
    wait_stream(2000.0, taken_ns);
    $display("lane 3 reset: stream aligned again %0.0f ns after the release", taken_ns);
    u_checker.model.expect_stream = 1;
    apb_expect(REG_ERRORS, 32'h0000_0001, 32'h0000_0001);
    apb_write(REG_ERRORS, 32'h0000_0001);
    apb_expect(REG_ERRORS, 32'h0000_0000, 32'h0000_0001);
    if (u_checker.model.total_records(3) != u_checker.model.total_strobes(3) - 1)
      fail("bench: lane 3 record plan is off");

    // records after the reset carry slices 1, 2, ...
    u_checker.model.record_expect[3] = 1;
    start_strobes(3, 256);
    target = strobe_count[3] + 8;
    wait_strobes(3, target);
    quiesce();
    check_drops('0, '0);
    for (int s = 0; s < 8; s++)
      window_check(3, 16 * s + 15);
    window_check(3, 16 * 2 + 0);
    apb_expect(REG_ERRORS, 32'h0000_0000, 32'h0000_0001);
  endtask

  // poll STATUS until the reload is over, where a repeated SAVE would show as save_busy
  task automatic wait_reload();
    logic [31:0] status;
    bit error;
    bit reload_seen;
    int polls;
    reload_seen = 0;
    polls = 0;
    do begin
      apb_access(0, REG_STATUS, '0, 4'b0000, status, error);
      polls++;
      if (!error && status[2])
        fail("save_busy is set after the core reset: a SAVE was repeated");
      if (!error && status[1])
        reload_seen = 1;
    end while ((error || status[1] || !status[3]) && polls < 500);
    repeat (8) begin
      apb_access(0, REG_STATUS, '0, 4'b0000, status, error);
      if (status[2])
        fail("save_busy is set after the reload: a SAVE was repeated");
    end
    $display("reload after the core reset: %0d STATUS polls, reload_busy seen %0d", polls, reload_seen);
  endtask

  // Channel 0's copy is saved from one set of accumulators, and a SAVE of a second set is cut by a core reset. Upper
  // halves with bits 0 and 1 set are never a nominal value.
  task automatic save_cut_by_reset();
    logic [31:0] first [128];
    logic [31:0] second [128];
    logic [31:0] data;
    int from_first;
    int from_second;
    int nominal;
    apb_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0006);
    for (int i = 0; i < 128; i++) begin
      first[i] = {16'($urandom) | 16'h0003, 16'h0000};
      second[i] = first[i] ^ 32'h5a50_0000;
    end

    // first copy
    for (int i = 0; i < 128; i++)
      window_write(0, i, first[i]);
    apb_write(REG_CMD, 32'h0000_0001);
    u_checker.model.save();
    wait_save();

    // second SAVE, cut about a quarter of the way through its sweep
    for (int i = 0; i < 128; i++)
      window_write(0, i, second[i]);
    apb_write(REG_CMD, 32'h0000_0001);
    u_checker.model.expect_stream = 0;
    u_checker.model.cut_save();
    wait_ns(150.0 + real'($urandom % 191));
    core_rst_n = 0;
    wait_ns(60.0);
    core_rst_n = 1;
    wait_reload();

    // every word from one copy, or nominal with the channel's flag
    from_first = 0;
    from_second = 0;
    nominal = 0;
    for (int i = 0; i < 128; i++) begin
      window_read(0, i, data);
      if (data == first[i])
        from_first++;
      if (data == second[i])
        from_second++;
      if (data == nominal_accumulator(i % 16))
        nominal++;
    end
    apb_read(REG_ERRORS, data);
    $display("cut SAVE: channel 0 reloads %0d words of the first copy, %0d of the second and %0d nominal, ERRORS 0x%08h",
             from_first, from_second, nominal, data);
    if (from_first != 128 && from_second != 128 && !(nominal == 128 && data[8]))
      fail("after a SAVE cut by a core reset, channel 0 holds neither one whole copy nor its nominal values with ERRORS.nominal set");
    if (data[15:8] != u_checker.model.expected_nominal)
      fail($sformatf("ERRORS.nominal reads 0x%02h after a cut SAVE, expected 0x%02h", data[15:8], u_checker.model.expected_nominal));
    stream_up(9000.0);
  endtask

  // core reset in mid-traffic, once after a SAVE and once with a window write in flight
  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit completed;
    int target;
    save_cut_by_reset();
    set_records(1, 5);
    staggered_strobes(1024);
    quiesce();
    for (int n = 0; n < 8; n++) begin
      window_write(n, 16 * n + 12, nominal_accumulator(12) + 32'($urandom % 32'h0400_0000) - 32'h0200_0000);
      window_write(n, 16 * ((n + 3) % 8) + 15, 32'($urandom));
    end
    apb_write(REG_CMD, 32'h0000_0001);
    u_checker.model.save();
    wait_ns(1500.0);
    staggered_strobes(1024);

    u_checker.model.expect_stream = 0;
    core_rst_n = 0;
    wait_ns(200.0);
    @(posedge apb_clk);
    #1;
    core_rst_n = 1;
    first_access(REG_ID, data, error, completed);
    if (!error && data != ID_VALUE)
      fail($sformatf("the first read after the core reset returned 0x%08h for ID", data));
    wait_reload();
    stream_up(9000.0);
    apb_expect(REG_ERRORS, 32'h0000_0000, 32'h0000_ff01);
    apb_expect(REG_CTRL, ctrl_value(1, 0, 12), '1);
    window_check(0, 12);
    window_check(3, 16 * 6 + 15);
    window_check(6, 16 * 1 + 15);
    window_check(6, 128 + 16 * 6 + 12);

    // a damaged word in copy 6, and a word of copy 2 changed with a valid check field
    window_write(6, 128 + 77, 32'h5a5a_1234);
    value = 32'h0bad_0000 | 32'($urandom % 32'h0000_ffff);
    window_write(2, 128 + 40, last_good_word(value, 40));
    set_records(1, 5);
    staggered_strobes(1024);

    // a window write in flight when the reset comes, whose word the reload overwrites either way
    target = 16 * 4 + 4;
    apb_write(REG_WIN_ADDR, window_address(4, target));
    u_checker.model.expect_stream = 0;
    fork
      begin
        @(posedge apb_clk);
        #1;
        u_apb.transfer(1, REG_WIN_DATA, 32'h1234_5678, 4'b1111, data, error, completed);
        if (!completed)
          fail("a window write in flight at the core reset did not complete");
      end
      begin
        @(posedge apb_clk);
        #13;
        core_rst_n = 0;
      end
    join
    wait_ns(100.0);
    @(posedge apb_clk);
    #1;
    u_apb.transfer(0, REG_ID, '0, 4'b0000, data, error, completed);
    if (!completed || !error)
      fail("a read while the core is in reset was not answered with pslverr");
    else if (u_apb.wait_cycles > 2)
      fail($sformatf("a read while the core is in reset took %0d wait cycles", u_apb.wait_cycles));
    wait_ns(100.0);
    @(posedge apb_clk);
    #1;
    core_rst_n = 1;
    first_access(REG_CTRL, data, error, completed);
    if (!error && data != ctrl_value(1, 0, 12))
      fail($sformatf("the first read after the core reset returned 0x%08h for CTRL", data));

    // a SAVE written during the reload runs after it, and a window read waits for the reload and sees its result
    do begin
      apb_access(1, REG_WIN_ADDR, window_address(4, target), 4'b1111, data, error);
      if (!error)
        break;
      wait_ns(20.0);
    end while (1);
    apb_write(REG_CMD, 32'h0000_0001);
    u_checker.model.save();
    apb_read(REG_WIN_DATA, data);
    if (data != u_checker.model.word_of(4, target))
      fail($sformatf("a window read during the reload returned 0x%08h, expected 0x%08h", data, u_checker.model.word_of(4, target)));
    if (u_checker.model.expected_nominal != 8'h40)
      fail("bench: nominal plan is off");
    wait_save();
    stream_up(9000.0);
    apb_expect(REG_ERRORS, 32'h0000_4000, 32'h0000_ff01);
    apb_expect(REG_STATUS, 32'h0000_ff09, '1);
    window_check(2, 40);
    window_check(6, 16 * 6 + 12);
    window_check(6, 77);
    window_check(6, 128 + 77);
    window_check(2, 128 + 40);
    window_check(1, 16 * 4 + 15);
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] ctrl;
    bit error;
    bit completed;
    ctrl = ctrl_value(1, 1, 6);
    set_records(1, 6);
    staggered_strobes(1024);

    // The last-good copy keeps its power-up contents until a SAVE, so the word under the cut-off read is written
    // first and the model knows it.
    window_write(5, 8'ha3, 32'h6e19_c0a5);
    u_checker.model.expect_stream = 0;
    apb_write(REG_CMD, 32'h0000_0002);
    wait_ns(50.0);
    stream_up(2000.0);
    wait_ns(500.0);

    // reset on an idle bus, where a repeated realign would drop dout_valid
    @(posedge apb_clk);
    #3;
    apb_rst_n = 0;
    wait_ns(30.0);
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1;
    first_access(REG_CTRL, data, error, completed);
    if (completed && error)
      $display("note: the first read after the APB reset was answered with pslverr");
    else if (completed && data != ctrl)
      fail($sformatf("the first read after the APB reset returned 0x%08h for CTRL, expected 0x%08h", data, ctrl));
    apb_expect(REG_CTRL, ctrl, '1);
    apb_expect(REG_WIN_ADDR, window_address(5, 8'ha3), '1);
    apb_expect(REG_STATUS, 32'h0000_ff09, 32'h0000_ff0f);
    wait_ns(500.0);

    // a window read in flight is cut off by the reset
    fork
      begin
        @(posedge apb_clk);
        #1;
        u_apb.transfer(0, REG_WIN_DATA, '0, 4'b0000, data, error, completed);
      end
      begin
        @(posedge apb_clk);
        #12;
        apb_rst_n = 0;
      end
    join
    wait_ns(40.0);
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1;
    first_access(REG_CTRL, data, error, completed);
    if (completed && error)
      $display("note: the first read after the APB reset was answered with pslverr");
    else if (completed && data != ctrl)
      fail($sformatf("the first read after the APB reset returned 0x%08h for CTRL, expected 0x%08h", data, ctrl));
    apb_expect(REG_CTRL, ctrl, '1);
    apb_expect(REG_ID, ID_VALUE, '1);
    wait_ns(500.0);
    quiesce();
    window_check(5, 8'ha3);
    window_check(6, 16 * 6 + 12);
    check_drops('0, '0);
    apb_expect(REG_ERRORS, 32'h0000_ff00, 32'h0000_ff01);
  endtask

  // a late lane clock, a stream that holds once aligned, a paused lane clock that makes a FIFO underflow, and a
  // paused core clock that makes the FIFOs overflow
  task automatic test_phase();
    real taken_ns;
    wait_ns(2000.0);
    u_checker.model.expect_stream = 0;
    apb_write(REG_CMD, 32'h0000_0002);
    wait_ns(50.0);
    stream_up(2000.0);
    wait_ns(1500.0);
    apb_expect(REG_ERRORS, 32'h0000_ff00, 32'h0000_ff01);
    apb_expect(REG_STATUS, 32'h0000_ff09, 32'h0000_ff0f);

    // eight missing cycles empty the FIFO, and the clock is back before the flush ends
    u_checker.model.expect_stream = 0;
    lane_hold[3] = 1;
    wait_ns(8.0 * period_ns);
    lane_hold[3] = 0;
    wait_ns(40.0);
    wait_stream(2000.0, taken_ns);
    $display("lane 3 clock held for 8 cycles: stream aligned again %0.0f ns later", taken_ns + 40.0);
    u_checker.model.expect_stream = 1;
    apb_expect(REG_ERRORS, 32'h0000_ff01, 32'h0000_ff01);
    apb_write(REG_ERRORS, 32'h0000_0001);
    wait_ns(1000.0);
    apb_expect(REG_ERRORS, 32'h0000_ff00, 32'h0000_ff01);

    // Twelve missing core cycles fill every output FIFO, and the writes into a full one are an overflow. Each hold
    // starts one core cycle later after the stream returns, so the FIFOs fill at successive read pointers.
    u_checker.model.expect_stream = 0;
    for (int delay = 0; delay < 5; delay++) begin
      repeat (delay) @(negedge core_clk);
      core_hold = 1;
      wait_ns(12.0 * period_ns);
      core_hold = 0;
      wait_stream(2000.0, taken_ns);
    end
    $display("core clock held for 12 cycles five times: stream aligned again %0.0f ns after the last", taken_ns);
    u_checker.model.expect_stream = 1;
    apb_expect(REG_ERRORS, 32'h0000_ff01, 32'h0000_ff01);
  endtask

  // rising edges of dout_valid until the stream has run for 32 cycles
  task automatic count_starts(input real bound_ns, output int starts);
    realtime start;
    bit last;
    int run;
    start = $realtime;
    starts = 0;
    last = 1;
    run = 0;
    while (run < 32 && $realtime - start < bound_ns) begin
      @(negedge core_clk);
      if (dout_valid && !last)
        starts++;
      run = dout_valid ? run + 1 : 0;
      last = dout_valid;
    end
    if (run < 32)
      fail($sformatf("the stream did not come up within %0.0f ns", bound_ns));
  endtask

  // A realign that lands while the alignment waits for its first output starts it again from the flush. Lane 3's
  // clock is held for eight cycles, which stops the stream by a FIFO error, and the realign is written so that it
  // lands from one cycle after to seven cycles before the stream would return. The two timings are measured first.
  // The APB period is ten core cycles, so every attempt, started on a falling APB edge, meets the same clock phases.
  task automatic realign_at_first_output();
    realtime called;
    real stop_ns;
    real return_ns;
    real lead_ns;
    int starts;
    int landed_before;
    int landed_after;

    // realign write to the stream stopping
    @(negedge apb_clk);
    called = $realtime;
    fork
      apb_write(REG_CMD, 32'h0000_0002);
      begin
        do
          @(negedge core_clk);
        while (dout_valid);
        stop_ns = $realtime - called;
      end
    join
    count_starts(2000.0, starts);

    // held lane clock to the stream returning
    @(negedge apb_clk);
    called = $realtime;
    lane_hold[3] = 1;
    wait_ns(8.0 * period_ns);
    lane_hold[3] = 0;
    count_starts(2000.0, starts);
    return_ns = $realtime - called - 31.0 * period_ns;
    $display("realign: the stream stops %0.1f ns after the write is called and returns %0.1f ns after a held lane clock",
             stop_ns, return_ns);

    landed_before = 0;
    landed_after = 0;
    for (int early = -1; early < 8; early++) begin
      lead_ns = period_ns * ($floor((return_ns - stop_ns) / period_ns + 0.5) - early);
      @(negedge apb_clk);
      fork
        begin
          wait_ns(10.0 * $ceil(lead_ns / 10.0) - lead_ns);
          lane_hold[3] = 1;
          wait_ns(8.0 * period_ns);
          lane_hold[3] = 0;
        end
        begin
          wait_ns(10.0 * $ceil(lead_ns / 10.0));
          apb_write(REG_CMD, 32'h0000_0002);
        end
        begin
          do
            @(negedge core_clk);
          while (dout_valid);
          count_starts(2000.0, starts);
        end
      join
      if (starts == 1)
        landed_before++;
      else
        landed_after++;
    end
    if (landed_before == 0 || landed_after == 0)
      fail($sformatf("bench: the realigns did not straddle the stream's return (%0d before it, %0d after)", landed_before,
                     landed_after));

    u_checker.model.expect_stream = 1;
    apb_expect(REG_ERRORS, 32'h0000_0001, 32'h0000_0001);
    apb_write(REG_ERRORS, 32'h0000_0001);
    wait_ns(500.0);
    apb_expect(REG_ERRORS, 32'h0000_0000, 32'h0000_0001);
  endtask

  task automatic test_registers();
    real taken_ns;
    apb_expect(REG_ID, ID_VALUE, '1);
    apb_expect(REG_CTRL, 32'h0000_00c1, '1);
    apb_expect(REG_CMD, 32'h0000_0000, '1);
    apb_expect(REG_STATUS, 32'h0000_ff09, '1);
    apb_expect(REG_ERRORS, 32'h0000_ff00, '1);
    check_drops('0, '0);
    apb_expect(REG_LOADED0, 32'hffff_ffff, '1);
    apb_expect(REG_LOADED1, 32'hffff_ffff, '1);
    window_check(0, 12);
    window_check(7, 16 * 7 + 15);

    // writable fields and reserved bits
    apb_write(REG_CTRL, 32'hffff_fffd);
    apb_expect(REG_CTRL, 32'h0000_01f1, '1);
    apb_write(REG_CTRL, 32'h0000_00c1);
    apb_write(REG_WIN_ADDR, 32'hffff_ffff);
    apb_expect(REG_WIN_ADDR, 32'h0000_07ff, '1);
    apb_write(REG_WIN_ADDR, 32'h0000_0000);

    // read-only registers keep their values
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'h0);
    apb_write(REG_LOADED0, 32'h0);
    apb_expect(REG_ID, ID_VALUE, '1);
    apb_expect(REG_STATUS, 32'h0000_ff09, '1);
    apb_expect(REG_LOADED0, 32'hffff_ffff, '1);

    // unmapped addresses and partial strobes
    apb_expect_error(0, 12'h02c, 4'b0000);
    apb_expect_error(0, 12'h100, 4'b0000);
    apb_expect_error(0, 12'hffc, 4'b0000);
    apb_expect_error(1, 12'h030, 4'b1111);
    apb_expect_error(1, REG_CTRL, 4'b0001);
    apb_expect_error(1, REG_CTRL, 4'b1110);
    apb_expect_error(1, REG_CTRL, 4'b0000);
    apb_expect_error(1, REG_WIN_ADDR, 4'b0111);
    apb_expect(REG_CTRL, 32'h0000_00c1, '1);
    apb_expect(REG_WIN_ADDR, 32'h0000_0000, '1);

    // sticky bits clear by writing ones
    apb_write(REG_ERRORS, 32'h0000_0100);
    apb_expect(REG_ERRORS, 32'h0000_fe00, '1);
    apb_write(REG_ERRORS, 32'hffff_ffff);
    apb_expect(REG_ERRORS, 32'h0000_0000, '1);

    // a last-good word, and an accumulator that reaches no weight before a record or resend
    window_write(4, 200, 32'h1234_5678);
    window_check(4, 200);
    window_write(1, 17, u_checker.model.accumulator[1 * 128 + 17] + (32'd5 << ACC_SHIFT));
    window_check(1, 17);

    // stream enable and realign
    u_checker.model.expect_stream = 0;
    apb_write(REG_CTRL, 32'h0000_00c0);
    wait_ns(50.0);
    repeat (100) begin
      @(negedge core_clk);
      if (dout_valid)
        fail("dout_valid is high with stream_enable at 0");
    end
    apb_expect(REG_STATUS, 32'h0000_ff08, '1);
    apb_write(REG_CTRL, 32'h0000_00c1);
    stream_up(2000.0);
    apb_expect(REG_STATUS, 32'h0000_ff09, '1);
    u_checker.model.expect_stream = 0;
    apb_write(REG_CMD, 32'h0000_0002);
    wait_stream(2000.0, taken_ns);
    apb_expect(REG_CMD, 32'h0000_0000, '1);
    realign_at_first_output();

    // SAVE writes the last-good copy with its check fields
    apb_write(REG_CMD, 32'h0000_0001);
    u_checker.model.save();
    wait_save();
    window_check(1, 128 + 17);
    window_check(4, 128 + 72);
    apb_expect(REG_STATUS, 32'h0000_ff09, '1);
    test_window();
  endtask

  // APB and the engine on one SRAM word, where writes land between records
  task automatic test_window();
    logic [31:0] data;
    logic [31:0] written [8];
    for (int n = 0; n < 8; n++)
      converter_mode[n] = MODE_FIXED;
    set_records(1, 16);
    start_strobes(4, 100);
    wait_ns(400.0);
    for (int j = 0; j < 12; j++) begin
      int word;
      int steps;
      word = 16 * (j % 8) + 15;
      written[j % 8] = 32'h0001_0000 + 32'(j) * 32'h100;
      apb_write(REG_WIN_ADDR, window_address(4, word));
      apb_write(REG_WIN_DATA, written[j % 8]);
      apb_read(REG_WIN_DATA, data);
      steps = (int'(data) - int'(written[j % 8])) / 3;
      if (int'(data) < int'(written[j % 8]) || (int'(data) - int'(written[j % 8])) % 3 != 0 || steps > 1)
        fail($sformatf("SRAM 4 word %0d reads 0x%08h just after 0x%08h was written", word, data, written[j % 8]));
    end
    strobe_on[4] = 0;
    wait_ns(1500.0);
    check_drops('0, '0);
    for (int s = 0; s < 8; s++) begin
      int steps;
      window_read(4, 16 * s + 15, data);
      steps = (int'(data) - int'(written[s])) / 3;
      if (int'(data) < int'(written[s]) || (int'(data) - int'(written[s])) % 3 != 0 || steps > u_checker.model.records[4 * 8 + s])
        fail($sformatf("SRAM 4 word %0d reads 0x%08h after 0x%08h was written and %0d records of its slice", 16 * s + 15, data,
                       written[s], u_checker.model.records[4 * 8 + s]));
      u_checker.model.write_word(4, 16 * s + 15, data);
    end
    window_check(4, 16 * 2 + 12);
    window_check(4, 16 * 5 + 0);
  endtask

  // Weights set through the window reach the lanes by the resend after a lane reset. In every sum unit one slice
  // has four weights at the end codes, so its sums run to five times full scale either way, and the strobes of
  // those slices saturate their errors and push an accumulator past its end.
  task automatic test_saturation();
    int count;
    int missing;
    int positive;
    int negative;
    for (int n = 0; n < 8; n++)
      converter_mode[n] = MODE_EXTREME;
    for (int n = 0; n < 8; n++)
      for (int j = 0; j < 4; j++) begin
        int primary;
        primary = j + 4 * ((n + j) % 2);
        for (int i = 0; i < 4; i++)
          window_write(n, 16 * primary + i, i % 2 == 0 ? 32'h7fff_ffff : 32'h8000_0000);
      end

    // every lane reset at once, so the resends queue up behind each other
    u_checker.model.expect_stream = 0;
    for (int n = 0; n < 8; n++) begin
      lane_rst_n[n] = 0;
      wait_ns(1.3);
    end
    wait_ns(50.0);
    for (int n = 7; n >= 0; n--) begin
      lane_rst_n[n] = 1;
      wait_ns(2.1);
    end
    stream_up(9000.0);
    apb_expect(REG_LOADED0, 32'hffff_ffff, '1);
    apb_expect(REG_LOADED1, 32'hffff_ffff, '1);

    // records whose samples and errors saturate, eight from lane 0 and two from each other lane
    set_records(1, 12);
    strobe_burst(0, 160, 8);
    for (int n = 1; n < 8; n++)
      strobe_burst(n, 400 + 16 * n, 2);
    for (int n = 0; n < 8; n++)
      end_burst(n);
    wait_ns(2000.0);
    quiesce();
    check_drops('0, '0);
    for (int n = 0; n < 8; n++)
      for (int s = 7; s >= 0; s--)
        if (u_checker.model.records[n * 8 + s] > 0) begin
          window_check(n, 16 * s + 15);
          break;
        end

    // each sum unit saw sums of 1, 2 and 4 times full scale and of -2, -3 and -5 (rounded down)
    missing = 0;
    positive = 0;
    negative = 0;
    for (int n = 0; n < 8; n++)
      for (int j = 0; j < 4; j++) begin
        int scales[6];
        scales = '{1, 2, 4, -2, -3, -5};
        for (int k = 0; k < 6; k++) begin
          count = u_checker.model.scale_count[(n * 4 + j) * 32 + scales[k] + 16];
          if (count == 0) begin
            fail($sformatf("bench: lane %0d sum unit %0d gave no sample at %0d times full scale", n, j, scales[k]));
            missing++;
          end
        end
        for (int k = 1; k < 16; k++)
          positive += u_checker.model.scale_count[(n * 4 + j) * 32 + k + 16];
        for (int k = -16; k < -1; k++)
          negative += u_checker.model.scale_count[(n * 4 + j) * 32 + k + 16];
      end
    $display("saturation: %0d samples saturated high, %0d low, %0d sum ranges missed", positive, negative, missing);
    $display("saturation: %0d errors saturated high, %0d low; %0d accumulators saturated high, %0d low",
             u_checker.model.errors_saturated_high, u_checker.model.errors_saturated_low,
             u_checker.model.accumulators_saturated_high, u_checker.model.accumulators_saturated_low);
    if (u_checker.model.errors_saturated_high == 0 || u_checker.model.errors_saturated_low == 0)
      fail("bench: the records did not saturate their errors both ways");
    if (u_checker.model.accumulators_saturated_high == 0 || u_checker.model.accumulators_saturated_low == 0)
      fail("bench: the records did not saturate accumulators both ways");
  endtask

  // rising edges of a lane's half-rate clock, sampled every 0.1 ns
  task automatic count_edges(input int n, input real span_ns, output int edges);
    logic last;
    edges = 0;
    last = adc_half_clk[n];
    for (int step = 0; step < int'(span_ns * 10.0); step++) begin
      #0.1;
      if (adc_half_clk[n] === 1'b1 && last !== 1'b1)
        edges++;
      last = adc_half_clk[n];
    end
  endtask

  // Lane 0 stays in reset through a core reset. The reload discards its weights and goes on, the other lanes
  // load and apply records, and the stream waits until lane 0 is released and its weights are resent.
  task automatic test_lane_held();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit completed;
    int polls;
    int edges;
    real taken_ns;
    logic [31:0] value;
    int records_before [8 * 8];
    int pauses;
    set_records(1, 5);
    staggered_strobes(1024);
    wait_ns(1000.0);
    strobes_off();
    wait_ns(1500.0);

    u_checker.model.expect_stream = 0;
    @(posedge lane_clk[0]);
    #0.3;
    lane_rst_n[0] = 0;
    wait_ns(60.0);
    stream_held = 1;
    @(posedge core_clk);
    #0.2;
    core_rst_n = 0;
    wait_ns(100.0);
    @(posedge apb_clk);
    #1;
    core_rst_n = 1;

    // the reload ends with lane 0 still in reset
    polls = 0;
    do begin
      apb_access(0, REG_STATUS, '0, 4'b0000, status, error);
      polls++;
    end while ((error || status[1]) && polls < 500);
    if (error || status[1])
      fail("the reload did not end while lane 0 was held in reset");
    apb_expect(REG_STATUS, 32'h0000_fe00, 32'h0000_ff0f);
    apb_expect(REG_LOADED0, 32'hffff_ff00, '1);
    apb_expect(REG_LOADED1, 32'hffff_ffff, '1);

    // With the stream off the model sees no sample, so it is told that the reload's weights are in place.
    wait_ns(200.0);
    for (int n = 1; n < 8; n++)
      u_checker.model.restart_versions(n);

    // two records from each of the other lanes are applied, and window accesses complete
    records_before = u_checker.model.records;
    set_records(1, 5);
    for (int n = 1; n < 8; n++)
      strobe_burst(n, 64 + 8 * n, 2);
    for (int n = 1; n < 8; n++)
      end_burst(n);
    wait_ns(2000.0);
    quiesce();
    check_drops('0, '0);
    for (int n = 1; n < 8; n++)
      for (int s = 7; s >= 0; s--)
        if (u_checker.model.records[n * 8 + s] > records_before[n * 8 + s]) begin
          window_check(n, 16 * s + 15 - 3 * (n % 2));
          break;
        end
    value = u_checker.model.accumulator[0 * 128 + 16 * 5 + 9] + (32'd211 << ACC_SHIFT);
    window_write(0, 16 * 5 + 9, value);
    window_check(0, 16 * 5 + 9);
    apb_expect(REG_STATUS, 32'h0000_fe00, 32'h0000_ff0f);

    // lane 0 leaves reset, and its clock stops now and then while its weights come in
    stream_held = 0;
    pauses = 0;
    u_checker.model.restart_versions(0);
    @(posedge apb_clk);
    #1;
    lane_rst_n[0] = 1;
    first_access(REG_STATUS, data, error, completed);
    if (error)
      fail("STATUS read after the lane reset answered with pslverr");
    // Pauses stop while two slices are still to come, so that the alignment after the last one sees every flush.
    // The first pauses outlast the time between two slices, so that the top must wait for the lane's credit.
    do begin
      apb_read(REG_LOADED0, data);
      if ($countones(data[7:0]) > 5)
        break;
      lane_hold[0] = 1;
      wait_ns(($countones(data[7:0]) < 3 ? 150.0 : 30.0) * period_ns);
      lane_hold[0] = 0;
      pauses++;
    end while (pauses < 40);
    wait_stream(3000.0, taken_ns);
    $display("lane 0 released: its clock paused %0d times, stream aligned %0.0f ns after the pauses", pauses, taken_ns);
    if (pauses == 0)
      fail("bench: lane 0 loaded its weights before its clock could be paused");
    u_checker.model.expect_stream = 1;
    apb_expect(REG_LOADED0, 32'hffff_ffff, '1);
    apb_expect(REG_STATUS, 32'h0000_ff09, 32'h0000_ff0f);
    apb_expect(REG_ERRORS, 32'h0000_ff00, 32'h0000_ff01);
    window_check(0, 16 * 5 + 9);

    // in test mode the reset synchronizers pass the raw reset, so the half-rate clocks run and stop at once
    u_checker.model.expect_stream = 0;
    u_checker.model.monitor_on = 0;
    test_mode = 1;
    wait_ns(20.0);
    for (int n = 0; n < 8; n++) begin
      count_edges(n, 50.0, edges);
      if (edges < 20)
        fail($sformatf("lane %0d: adc_half_clk gave %0d rising edges in 50 ns with test_mode set", n, edges));
    end
    lane_rst_n[2] = 0;
    lane_rst_n[0] = 0;
    wait_ns(0.3);
    if (adc_half_clk[2] !== 1'b0)
      fail("lane 2: adc_half_clk is not low at once when the lane reset asserts with test_mode set");
    count_edges(2, 20.0, edges);
    if (edges != 0)
      fail("lane 2: adc_half_clk rose while the lane reset was held with test_mode set");

    // the stopped lane clocks leave the valid bits set, and the raw reset releases them at once
    lane_rst_n[2] = 1;
    lane_rst_n[0] = 1;
    apb_expect(REG_LOADED0, 32'hffff_ffff, '1);
    test_mode = 0;
  endtask

  // record FIFO runs: six records at once always fit (four entries and two credits); longer bursts during a SAVE
  // keep the first records and drop every later one, because nothing leaves the FIFO while the engine is busy
  task automatic test_record_full();
    logic [31:0] data;
    int burst_words [$];
    int first_word;
    int kept;
    int dropped;
    int first_kept;
    int first_residue;
    int singles;
    for (int n = 0; n < 8; n++)
      converter_mode[n] = MODE_RANDOM;
    set_records(1, 5);

    // Six at once, at three spacings, the widest first. Lane 0's records then come six lane cycles apart, where a
    // pop meets the credit of the record before it, and the narrower bursts after it need both credits.
    for (int spacing = 3; spacing >= 1; spacing--) begin
      strobe_burst(0, spacing, 6);
      strobe_burst(7, spacing + 1, 6);
      end_burst(0);
      end_burst(7);
      wait_ns(1800.0);
      check_drops('0, '0);
    end

    // slice 7 and the next word's slice 0 leave lane 6 in two successive core cycles
    singles = (7 - u_checker.model.ref_slice[6] + 8) % 8;
    if (singles > 0) begin
      strobe_burst(6, 64, singles);
      end_burst(6);
      wait_ns(600.0);
    end
    strobe_burst(6, 1, 2);
    end_burst(6);
    wait_ns(600.0);
    check_drops('0, '0);

    // bursts of 16 every 8 words while a SAVE runs, placed so that the FIFO fills at each of its four entries
    first_kept = 0;
    first_residue = 0;
    for (int burst = 0; burst < 4; burst++) begin
      if (burst > 0) begin
        singles = ((first_residue + burst - u_checker.model.total_records(7) - first_kept) % 4 + 8) % 4;
        if (singles > 0) begin
          strobe_burst(7, 64, singles);
          end_burst(7);
          wait_ns(600.0);
        end
      end
      if (u_checker.model.records_pending())
        fail("bench: records still pending before a burst");
      u_checker.model.record_expect[7] = 0;
      first_word = u_checker.model.word_count[7];
      apb_write(REG_CMD, 32'h0000_0001);
      u_checker.model.save();
      strobe_burst(7, 8, 16);
      end_burst(7);
      wait_ns(40.0);
      apb_read(REG_DROPS1, data);
      dropped = data[31:24];
      kept = 16 - dropped;
      burst_words.delete();
      for (int w = first_word; w < u_checker.model.word_count[7]; w++)
        if (u_checker.model.hist_strobe[7 * u_checker.model.HISTORY + (w % u_checker.model.HISTORY)])
          burst_words.push_back(w);
      if (burst_words.size() != 16 || dropped == 0 || kept < 6)
        fail($sformatf("bench: burst %0d made %0d strobes, %0d dropped", burst, burst_words.size(), dropped));
      for (int k = 0; k < kept && k < burst_words.size(); k++) begin
        u_checker.model.pending[7 * u_checker.model.QUEUE + (u_checker.model.pending_tail[7] % u_checker.model.QUEUE)] = burst_words[k];
        u_checker.model.pending_tail[7]++;
      end
      if (burst == 0) begin
        first_kept = kept;
        first_residue = (u_checker.model.total_records(7) + kept) % 4;
      end
      $display("record burst %0d: %0d kept, %0d dropped, the FIFO filled at entry %0d", burst, kept, dropped,
               (u_checker.model.total_records(7) + kept) % 4);
      u_checker.model.process_records(7, 1);
      apb_read(REG_STATUS, data);
      if (!data[2])
        fail("bench: the SAVE ended before the burst was modelled");
      apb_write(REG_DROPS1, 32'h0);
      u_checker.model.record_expect[7] = 1;
      wait_ns(1800.0);
    end
    quiesce();
    check_drops('0, '0);
    for (int s = 0; s < 8; s++) begin
      window_check(7, 16 * s + 15);
      window_check(0, 16 * s + 15);
    end
    window_check(6, 16 * 7 + 15);
    window_check(6, 16 * 0 + 15);
    window_check(7, 16 * 3 + 12);
    window_check(7, 128 + 16 * 3 + 12);
  endtask

  // run

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    watchdog_ns = test == "reset_core" ? 120000.0 : 40000.0;
    known_check = 0;
    stream_held = 0;
    was_valid = 0;
    low_cycles = 0;

    // lane phases spread over the cycle, lane 6 late by 5 us
    if (test == "phase") begin
      for (int n = 0; n < 8; n++)
        lane_start[n] = 0.125 * ((3 * n) % 8) + 0.01;
      late_lane = 6;
      late_ns = 5000.0;
    end
    // lane edges 5 ps either side of the core edges, lane 1 late by 3 us
    if (test == "phase_near") begin
      lane_start = '{0.005, 0.995, 0.0, 0.505, 0.495, 0.5, 0.001, 0.999};
      late_lane = 1;
      late_ns = 3000.0;
    end
    // Lane edges on the core edges need fewer simulation steps. These runs do not depend on the phase.
    if (test == "lms" || test == "strobes" || test == "registers" || test == "reset_core" || test == "reset_lane")
      for (int n = 0; n < 8; n++)
        lane_start[n] = 0.5 * (n % 2);
    if (test == "reset_lane")
      lane_start[3] = 0.3;
    if (test == "reset_apb" || test == "saturation" || test == "record_full")
      for (int n = 0; n < 8; n++)
        lane_start[n] = 0.0;
    if (test == "lane_held")
      for (int n = 0; n < 8; n++)
        lane_start[n] = 0.25 * (n % 4);
    clocks_ready = 1;
    u_checker.model.power_up();
    u_checker.model.verbose = $test$plusargs("verbose");
    $display("test %s, period %0.3f ns", test, period_ns);

    bring_up(12000.0);
    case (test)
      "workload": test_workload();
      "lms": test_lms();
      "strobes": test_strobes();
      "reset_lane": test_reset_lane();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "phase": test_phase();
      "phase_near": test_phase();
      "registers": test_registers();
      "saturation": test_saturation();
      "lane_held": test_lane_held();
      "record_full": test_record_full();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
