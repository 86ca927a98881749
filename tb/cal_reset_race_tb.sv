`timescale 1ns / 1ps

module cal_reset_race_tb;

  import cal_pkg::*;

  localparam real LANE_PHASE_NS = 0.37;
  localparam real APB_PHASE_NS = 0.33;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int SLICE_BITS = WEIGHTS * WEIGHT_WIDTH;
  localparam int ROUND_A = 1;
  localparam int ROUND_B = 2;
  localparam int SENT_OF_LAST = 12;
  localparam int READ_LIMIT = 8;
  localparam int ATTEMPTS = 14;

  // core reset falls, relative to the setup edge of the read
  real fall_offset [ATTEMPTS] = '{-3.41, 0.29, 1.93, 3.61, 4.45, 4.93, 6.29, 9.71, 11.43, 14.59, 17.07, 19.29, 21.93, 24.61};

  logic core_clk;
  logic lane_clk;
  logic apb_clk;

  int errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 100)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // clocks at 1.0 GHz, lane_clk rising 370 ps after core_clk, apb_clk at 100 MHz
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
      #0.5;
      lane_clk = ~lane_clk;
    end
  end

  initial begin
    apb_clk = 0;
    #(APB_PHASE_NS);
    forever begin
      apb_clk = ~apb_clk;
      #(APB_PERIOD_NS / 2);
    end
  end

  // lane
  logic lane_rst_n;
  logic lane_core_rst_n;

  logic wt_valid;
  logic [2:0] wt_slice;
  logic [3:0] wt_index;
  logic [WEIGHT_WIDTH-1:0] wt_data;
  logic wt_last;
  logic wt_credit;
  logic sts_ready;
  logic [7:0] sts_loaded;

  cal_lane u_lane (
    .lane_clk          (lane_clk),
    .lane_rst_n        (lane_rst_n),
    .adc_decision      ('0),
    .adc_reference     ('0),
    .adc_strobe        (1'b0),
    .adc_half_clk      (),
    .core_clk          (core_clk),
    .core_rst_n        (lane_core_rst_n),
    .out_data          (),
    .out_valid         (),
    .out_enable        (1'b0),
    .out_flush         (1'b0),
    .out_start         (1'b0),
    .rec_data          (),
    .rec_valid         (),
    .rec_credit        (1'b0),
    .wt_valid          (wt_valid),
    .wt_slice          (wt_slice),
    .wt_index          (wt_index),
    .wt_data           (wt_data),
    .wt_last           (wt_last),
    .wt_credit         (wt_credit),
    .cfg_record_enable (1'b0),
    .sts_ready         (sts_ready),
    .sts_loaded        (sts_loaded),
    .sts_drop          (),
    .sts_fifo_error    (),
    .scan_enable       (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'b0),
    .scan_out          ()
  );

  logic [SLICE_BITS-1:0] bank [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_bank
    assign bank[s] = u_lane.u_weights.g_slice[s].stored;
  end

  // top and APB slave, wired as in cal_top
  logic top_core_rst_n;
  logic apb_rst_n;
  logic core_gated_clk;
  logic core_reset_n;
  logic apb_reset_n;
  logic apb_seen_reset_n;
  logic core_seen_reset_n;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  cal_top_clocks u_clocks (
    .core_clk          (core_clk),
    .core_rst_n        (top_core_rst_n),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .scan_enable       (1'b0),
    .test_mode         (1'b0),
    .core_gated_clk    (core_gated_clk),
    .lms_clk           (),
    .lms_reset_n       (),
    .core_reset_n      (core_reset_n),
    .apb_reset_n       (apb_reset_n),
    .apb_seen_reset_n  (apb_seen_reset_n),
    .core_seen_reset_n (core_seen_reset_n)
  );

  cal_apb_regs u_apb (
    .apb_clk           (apb_clk),
    .apb_reset_n       (apb_reset_n),
    .core_seen_reset_n (core_seen_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (32'b0),
    .apb_pstrb         (4'b0),
    .apb_pprot         (3'b0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_clk          (core_gated_clk),
    .core_reset_n      (core_reset_n),
    .apb_seen_reset_n  (apb_seen_reset_n),
    .stream_enable     (),
    .lms_enable        (),
    .mu                (),
    .realign           (),
    .error_clear       (),
    .streaming         (1'b0),
    .stream_error      (1'b0),
    .all_loaded        (1'b0),
    .lane_ready        ('0),
    .lane_loaded       ('0),
    .sts_drop          ('0),
    .reload_busy       (1'b0),
    .engine_save_busy  (1'b0),
    .nominal           ('0),
    .save_pending      (),
    .save_echo         (),
    .save_taken        (1'b0),
    .window_request    (),
    .window_write      (),
    .window_channel    (),
    .window_word       (),
    .window_write_data (),
    .window_done       (1'b0),
    .window_read_data  (32'b0)
  );

  // edge monitors
  // A change is checked 1 ps later, so that an edge in the same time step
  // counts whichever of the two the simulator takes first.
  bit lane_monitor_on;
  bit apb_monitor_on;
  int monitor_phase;
  int lane_changes [2];
  int lane_off_edge [2];
  int apb_changes [2];
  int apb_off_edge [2];
  realtime lane_edge_time;
  realtime apb_edge_time;

  always @(posedge u_lane.u_control.lane_clk_gated)
    lane_edge_time = $realtime;

  always @(posedge apb_clk)
    apb_edge_time = $realtime;

  task automatic check_lane_change(input realtime change_time, input int phase, input logic value);
    #0.001;
    if (lane_edge_time != change_time) begin
      lane_off_edge[phase]++;
      fail($sformatf("lane: core_seen_reset_n went to %b at %0.3f ns, between lane_clk_gated edges (last edge at %0.3f ns)",
                     value, change_time, lane_edge_time));
    end
  endtask

  task automatic check_apb_change(input realtime change_time, input int phase, input logic value);
    #0.001;
    if (apb_edge_time != change_time) begin
      apb_off_edge[phase]++;
      fail($sformatf("top: core_seen_reset_n went to %b at %0.3f ns, between apb_clk edges (last edge at %0.3f ns)",
                     value, change_time, apb_edge_time));
    end
  endtask

  always @(u_lane.u_control.core_seen_reset_n) begin
    if (lane_monitor_on) begin
      lane_changes[monitor_phase]++;
      fork
        check_lane_change($realtime, monitor_phase, u_lane.u_control.core_seen_reset_n);
      join_none
    end
  end

  always @(u_clocks.core_seen_reset_n) begin
    if (apb_monitor_on) begin
      apb_changes[monitor_phase]++;
      fork
        check_apb_change($realtime, monitor_phase, u_clocks.core_seen_reset_n);
      join_none
    end
  end

  // reset depth
  // The lane and APB sides see the core reset one or two edges of their
  // clock after it falls, and three edges after the core reset that they
  // take is released (interface specification, "Resets"). The count starts
  // at the change of the reset that the side takes.
  localparam bit lane_side = 0;
  localparam bit apb_side = 1;
  int depth_checks;

  task automatic count_edges_to(input bit side, input logic value, input string name, input string what,
                                input int least, input int most);
    int edges;
    edges = 0;
    while ((side == lane_side ? u_lane.u_control.core_seen_reset_n : u_clocks.core_seen_reset_n) !== value && edges <= most) begin
      if (side == lane_side)
        @(posedge u_lane.u_control.lane_clk_gated);
      else
        @(posedge apb_clk);
      #0.001;
      edges++;
    end
    depth_checks++;
    if (edges < least || edges > most)
      fail($sformatf("%s: core_seen_reset_n took the core reset's %s %0s%0d edges after it, not %0d to %0d",
                     name, what, edges > most ? "more than " : "", edges > most ? most : edges, least, most));
  endtask

  function automatic bit monitor_result(input string name, input string phase, input int changes, input int off_edge);
    if (changes == 0) begin
      fail($sformatf("%s edge monitor, %s: core_seen_reset_n never changed", name, phase));
      $display("%s edge monitor, %s: FAIL, no change seen", name, phase);
      return 0;
    end
    $display("%s edge monitor, %s: %s, %0d changes of core_seen_reset_n, %0d between clock edges",
             name, phase, off_edge == 0 ? "PASS" : "FAIL", changes, off_edge);
    return off_edge == 0;
  endfunction

  // lane race
  // At the first lane edge after the link reset falls, ack keeps its value
  // while request_sync takes the reset, as one of the two can when the reset
  // arrives inside their setup window. The hold is also applied when the
  // link reset falls at a lane edge, where no such race exists, because the
  // load must stay gated by the link reset either way.
  bit lane_race_armed;
  int lane_races;
  realtime link_fall_time;
  realtime ack_hold_edge;
  logic ack_held;
  bit link_fall_on_edge;

  always @(negedge u_lane.u_control.lane_link_reset_n) begin
    if (lane_race_armed) begin
      lane_race_armed = 0;
      link_fall_time = $realtime;
      link_fall_on_edge = lane_edge_time == $realtime;
      ack_held = u_lane.u_staging.ack;
      if (ack_held)
        force u_lane.u_staging.ack = 1'b1;
      else
        force u_lane.u_staging.ack = 1'b0;
      @(posedge u_lane.u_control.lane_clk_gated);
      ack_hold_edge = $realtime;
      #0.1;
      release u_lane.u_staging.ack;
      lane_races++;
    end
  end

  bit valid_watch;
  int valid_drops;

  always @(u_lane.u_weights.valid) begin
    if (valid_watch && u_lane.u_weights.valid !== '1) begin
      valid_drops++;
      fail($sformatf("lane: valid bits fell to %b during the core reset", u_lane.u_weights.valid));
    end
  end

  function automatic logic [WEIGHT_WIDTH-1:0] code_of(input int round, input int slice, input int index);
    return {2'(round), 3'(slice), 4'(index), 6'b100101};
  endfunction

  function automatic string round_name(input int round);
    return round == ROUND_A ? "A" : "B";
  endfunction

  function automatic string origin_of(input logic [WEIGHT_WIDTH-1:0] code, input int index);
    int round;
    int slice;
    round = int'(code[14:13]);
    slice = int'(code[12:10]);
    if ($isunknown(code))
      return "unknown";
    if (code[5:0] != 6'b100101 || (round != ROUND_A && round != ROUND_B))
      return $sformatf("no load (0x%04h)", code);
    if (int'(code[9:6]) != index)
      return $sformatf("round %s slice %0d index %0d", round_name(round), slice, int'(code[9:6]));
    return $sformatf("round %s slice %0d", round_name(round), slice);
  endfunction

  function automatic bit slice_is(input int slice, input int round, input int from_slice);
    for (int i = 0; i < WEIGHTS; i++)
      if (bank[slice][i*WEIGHT_WIDTH +: WEIGHT_WIDTH] !== code_of(round, from_slice, i))
        return 0;
    return 1;
  endfunction

  // indices grouped by where their codes came from
  function automatic string describe_slice(input int slice);
    string text;
    string origin;
    string next;
    int first;
    text = "";
    first = 0;
    origin = origin_of(bank[slice][0 +: WEIGHT_WIDTH], 0);
    for (int i = 1; i <= WEIGHTS; i++) begin
      next = "";
      if (i < WEIGHTS)
        next = origin_of(bank[slice][i*WEIGHT_WIDTH +: WEIGHT_WIDTH], i);
      if (i == WEIGHTS || next != origin) begin
        if (text != "")
          text = {text, ", "};
        if (first == i - 1)
          text = {text, $sformatf("index %0d from %s", first, origin)};
        else
          text = {text, $sformatf("indices %0d-%0d from %s", first, i - 1, origin)};
        first = i;
        origin = next;
      end
    end
    return text;
  endfunction

  function automatic bit check_bank(input string when, input int first, input int last, input int round);
    bit good;
    good = 1;
    for (int s = first; s <= last; s++) begin
      if (!slice_is(s, round, s)) begin
        good = 0;
        fail($sformatf("lane %s: slice %0d should be round %s, holds %s", when, s, round_name(round), describe_slice(s)));
      end
    end
    return good;
  endfunction

  task automatic send_slice(input int round, input int slice, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge core_clk);
      wt_valid <= 1'b1;
      wt_slice <= 3'(slice);
      wt_index <= 4'(i);
      wt_data <= code_of(round, slice, i);
      wt_last <= (i == WEIGHTS - 1);
    end
    @(posedge core_clk);
    wt_valid <= 1'b0;
    wt_last <= 1'b0;
  endtask

  task automatic wait_credit(input int round, input int slice);
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(posedge core_clk);
      if (wt_credit)
        return;
    end
    fail($sformatf("lane: no wt_credit within 100 core cycles of round %s slice %0d", round_name(round), slice));
  endtask

  task automatic lane_reset();
    @(posedge core_clk);
    #0.23;
    lane_core_rst_n = 0;
    lane_rst_n = 0;
    #20.0;
    lane_core_rst_n = 1;
    #10.0;
    lane_rst_n = 1;
    #40.0;
    for (int cycle = 0; cycle < 100 && !sts_ready; cycle++)
      @(posedge core_clk);
    if (!sts_ready)
      fail("lane: sts_ready stays low after the reset");
    repeat (10)
      @(posedge core_clk);
  endtask

  task automatic run_lane(output bit passed);
    bit bank_good;
    bit valid_good;
    bit monitor_good;
    string where;

    wt_valid = 0;
    wt_slice = '0;
    wt_index = '0;
    wt_data = '0;
    wt_last = 0;
    lane_race_armed = 0;
    lane_races = 0;
    valid_watch = 0;
    valid_drops = 0;

    // Resets start high and fall just after time zero, so that every asynchronous clear sees an edge.
    lane_rst_n = 1;
    lane_core_rst_n = 1;
    lane_reset();

    // core resets alone, at three places in the lane period
    monitor_phase = 0;
    lane_monitor_on = 1;
    for (int k = 0; k < 3; k++) begin
      @(posedge core_clk);
      #(0.13 + 0.31 * k);
      lane_core_rst_n = 0;
      count_edges_to(lane_side, 1'b0, "lane", "assert", 1, 2);
      #30.0;
      lane_core_rst_n = 1;
      count_edges_to(lane_side, 1'b1, "lane", "release", 3, 3);
      #60.0;
    end
    #1.0;
    lane_monitor_on = 0;

    monitor_phase = 1;
    lane_reset();
    lane_monitor_on = 1;

    // round A, then round B but for slice 7
    for (int s = 0; s < SLICES; s++) begin
      send_slice(ROUND_A, s, WEIGHTS);
      wait_credit(ROUND_A, s);
    end
    bank_good = check_bank("after round A", 0, SLICES - 1, ROUND_A);

    for (int s = 0; s < SLICES - 1; s++) begin
      send_slice(ROUND_B, s, WEIGHTS);
      wait_credit(ROUND_B, s);
    end
    bank_good &= check_bank("after round B", 0, SLICES - 2, ROUND_B);
    bank_good &= check_bank("after round B", SLICES - 1, SLICES - 1, ROUND_A);
    if (u_lane.u_staging.request !== 1'b1 || u_lane.u_staging.ack !== 1'b1)
      fail($sformatf("lane: after 15 slices the toggles are request %b, ack %b, not 1", u_lane.u_staging.request, u_lane.u_staging.ack));

    // slice 7 of round B cut short by a core reset between edges
    valid_watch = 1;
    if (u_lane.u_weights.valid !== '1) begin
      valid_drops++;
      fail($sformatf("lane: valid bits are %b before the core reset", u_lane.u_weights.valid));
    end
    send_slice(ROUND_B, SLICES - 1, SENT_OF_LAST);
    @(posedge core_clk);
    #0.23;
    lane_race_armed = 1;
    lane_core_rst_n = 0;
    #60.0;
    lane_core_rst_n = 1;
    #400.0;
    valid_watch = 0;
    lane_monitor_on = 0;

    where = "between lane edges";
    if (link_fall_on_edge)
      where = "at a lane edge";
    if (lane_races != 1)
      fail($sformatf("lane: the link reset fell %0d times while the race was armed", lane_races));
    else
      $display("lane race: link reset fell at %0.3f ns, %s, ack held at %b across the lane edge at %0.3f ns",
               link_fall_time, where, ack_held, ack_hold_edge);

    bank_good &= check_bank("after the core reset", 0, SLICES - 2, ROUND_B);
    if (slice_is(SLICES - 1, ROUND_A, SLICES - 1) || slice_is(SLICES - 1, ROUND_B, SLICES - 1)) begin
      $display("lane slice 7: %s", describe_slice(SLICES - 1));
    end else begin
      bank_good = 0;
      fail($sformatf("lane after the core reset: slice 7 holds a mix, %s", describe_slice(SLICES - 1)));
    end
    $display("lane weight bank: %s", bank_good ? "PASS" : "FAIL");

    valid_good = valid_drops == 0 && u_lane.u_weights.valid === '1;
    $display("lane valid bits: %s, %0d changes away from all 1, %b after the core reset",
             valid_good ? "PASS" : "FAIL", valid_drops, u_lane.u_weights.valid);

    monitor_good = monitor_result("lane", "core resets alone", lane_changes[0], lane_off_edge[0]);
    monitor_good &= monitor_result("lane", "weight reload", lane_changes[1], lane_off_edge[1]);

    passed = bank_good && valid_good && monitor_good && lane_races == 1;
  endtask

  // APB race
  // The error flag keeps its old value across the first apb edge after
  // core_down rises, while busy, pready and prdata take core_down, as when
  // core_down arrives inside their setup window. A rise at an apb edge comes
  // from a flop on apb_clk and has a whole cycle to reach these registers,
  // so it is left alone.
  bit apb_race_armed;
  int apb_races;
  bit pslverr_held;
  realtime down_time;
  realtime pslverr_hold_edge;

  always @(posedge u_apb.core_down) begin
    if (apb_race_armed) begin
      apb_race_armed = 0;
      apb_races++;
      down_time = $realtime;
      pslverr_held = apb_edge_time != $realtime;
      if (pslverr_held) begin
        if (u_apb.apb_pslverr)
          force u_apb.apb_pslverr = 1'b1;
        else
          force u_apb.apb_pslverr = 1'b0;
        @(posedge apb_clk);
        pslverr_hold_edge = $realtime;
        #1.0;
        release u_apb.apb_pslverr;
      end
    end
  end

  // A ready outside an access phase ends no transfer of the master.
  bit apb_ready_watch;

  always @(posedge apb_clk) begin
    if (apb_ready_watch && apb_pready && !(apb_psel && apb_penable))
      fail("top: pready is high while the master is not in an access phase");
  end

  task automatic apb_reset();
    @(posedge apb_clk);
    #2.71;
    top_core_rst_n = 0;
    apb_rst_n = 0;
    #40.0;
    top_core_rst_n = 1;
    #20.0;
    apb_rst_n = 1;
    for (int cycle = 0; cycle < 20 && !(u_apb.apb_link_reset_n && u_apb.core_link_reset_n); cycle++)
      @(posedge apb_clk);
    if (!(u_apb.apb_link_reset_n && u_apb.core_link_reset_n))
      fail("top: the APB crossing stays in reset");
    repeat (2)
      @(posedge apb_clk);
  endtask

  // one read of ID from the next apb edge, ended by pready or by the cycle limit
  task automatic apb_read(output bit ended, output logic [31:0] data, output logic error, output int cycles);
    ended = 0;
    data = 'x;
    error = 'x;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= 12'h000;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    for (cycles = 1; cycles <= READ_LIMIT; cycles++) begin
      @(posedge apb_clk);
      if (apb_pready) begin
        ended = 1;
        data = apb_prdata;
        error = apb_pslverr;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic run_apb(output bit passed);
    bit ended;
    logic [31:0] data;
    logic error;
    int cycles;
    int failed;
    realtime setup_edge;
    realtime fall_time;
    string phase;
    string verdict;
    string race;
    string ending;
    bit monitor_good;

    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_race_armed = 0;
    apb_races = 0;
    apb_ready_watch = 0;
    failed = 0;

    apb_rst_n = 1;
    top_core_rst_n = 1;
    apb_reset();

    // core resets alone, at three places in the apb period
    monitor_phase = 0;
    apb_monitor_on = 1;
    for (int k = 0; k < 3; k++) begin
      @(posedge apb_clk);
      #(1.17 + 3.09 * k);
      top_core_rst_n = 0;
      count_edges_to(apb_side, 1'b0, "top", "assert", 1, 2);
      #60.0;
      top_core_rst_n = 1;
      // the apb side takes the core domain's released reset
      wait (u_clocks.core_reset_n === 1'b1);
      count_edges_to(apb_side, 1'b1, "top", "release", 3, 3);
      #100.0;
    end
    #1.0;
    apb_monitor_on = 0;

    monitor_phase = 1;
    apb_monitor_on = 1;
    apb_ready_watch = 1;
    for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
      apb_reset();

      apb_read(ended, data, error, cycles);
      if (!ended || error !== 1'b0 || data !== ID_VALUE)
        fail($sformatf("top attempt %0d: the read before the reset ended %0d, pslverr %b, prdata 0x%08h",
                       attempt, ended, error, data));
      repeat (2)
        @(posedge apb_clk);

      setup_edge = $realtime + APB_PERIOD_NS;
      fall_time = setup_edge + fall_offset[attempt];
      apb_races = 0;
      fork
        apb_read(ended, data, error, cycles);
        begin
          #(fall_time - $realtime);
          if (apb_psel && !apb_penable)
            phase = "setup phase";
          else if (u_apb.busy && !apb_pready)
            phase = "waiting";
          else
            phase = apb_pready ? "answered" : "not busy";
          apb_race_armed = 1;
          top_core_rst_n = 0;
          #60.0;
          top_core_rst_n = 1;
        end
      join
      apb_race_armed = 0;

      if (!ended)
        verdict = $sformatf("FAIL, no pready within %0d cycles", READ_LIMIT);
      else if (error === 1'b1)
        verdict = "PASS";
      else if (error === 1'b0 && data === ID_VALUE)
        verdict = "PASS";
      else
        verdict = "FAIL, neither pslverr nor the ID";
      if (verdict != "PASS") begin
        failed++;
        errors++;
      end
      if (apb_races != 1)
        race = "core_down did not rise";
      else if (pslverr_held)
        race = $sformatf("core_down %+7.3f ns, pslverr held at %+7.3f ns", down_time - setup_edge, pslverr_hold_edge - setup_edge);
      else
        race = $sformatf("core_down %+7.3f ns at an apb edge", down_time - setup_edge);
      if (ended)
        ending = $sformatf("pready in access cycle %0d", cycles);
      else
        ending = $sformatf("no pready in %0d cycles", READ_LIMIT);
      $display("top attempt %2d: core reset %+7.3f ns from the setup edge (%s), %s, %s, pslverr %b, prdata 0x%08h: %s",
               attempt, fall_offset[attempt], phase, race, ending, error, data, verdict);
      if (apb_races != 1)
        fail($sformatf("top attempt %0d: core_down rose %0d times while the race was armed", attempt, apb_races));
      if (phase != "setup phase" && phase != "waiting")
        fail($sformatf("top attempt %0d: the core reset fell while the read was %s, not in its setup phase or waiting", attempt, phase));
      #100.0;
    end
    apb_monitor_on = 0;
    apb_ready_watch = 0;

    $display("top reads: %s, %0d of %0d attempts failed", failed == 0 ? "PASS" : "FAIL", failed, ATTEMPTS);
    monitor_good = monitor_result("top", "core resets alone", apb_changes[0], apb_off_edge[0]);
    monitor_good &= monitor_result("top", "reads", apb_changes[1], apb_off_edge[1]);
    passed = failed == 0 && monitor_good;
  endtask

  initial begin
    #100000.0;
    fail("watchdog: the bench did not end within 100 us");
    $display("BENCH FAIL");
    $finish(0);
  end

  initial begin
    bit lane_passed;
    bit apb_passed;

    errors = 0;
    lane_monitor_on = 0;
    apb_monitor_on = 0;
    monitor_phase = 0;
    top_core_rst_n = 1;
    apb_rst_n = 1;

    run_lane(lane_passed);
    $display("part 1, lane: %s", lane_passed ? "PASS" : "FAIL");
    run_apb(apb_passed);
    $display("part 2, APB: %s", apb_passed ? "PASS" : "FAIL");
    $display("reset depth: %0d counts of edges from the core reset to core_seen_reset_n", depth_checks);

    if (lane_passed && apb_passed && errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
