Strobe to new weights
=====================

The interface specification gives the time from a strobe to the lane's use of
its record's new weights. It was measured on the RTL of commit ``0f67328`` (the weight path is the same at ``4872d8b``) by
running the top bench (``signoff run signoff/cal_top.toml --only
design,bench``) in a scratch copy of the tree whose ``tb/cal_top_tb.sv`` had
these lines added for each lane ``N``. The probe reaches inside the design,
which sign-off's design check rejects, so it is not part of the bench.

.. code-block:: systemverilog

   always @(posedge dut.u_laneN.lane_half_clk) if (dut.u_laneN.adc_strobe === 1'b1) $display("PROBE strobe N %0.3f", $realtime);
   always @(posedge dut.u_laneN.lane_clk_gated) begin
     if (dut.u_laneN.record_push === 1'b1) $display("PROBE push N %0d %0.3f", dut.u_laneN.record_data[33:31], $realtime);
     if (dut.u_laneN.load === 1'b1) $display("PROBE load N %0d %0.3f", dut.u_laneN.load_slice, $realtime);
   end

Each record push was paired with the lane's last strobe before it and with
the first load of the same lane and slice after it. A record counts as alone
when no other lane pushed a record from 300 ns before it until its load.

.. list-table::
   :header-rows: 1

   * - run
     - records
     - alone
     - strobe to load, alone
   * - ``lms``
     - 38
     - 16
     - 184 ns
   * - ``reset_core``
     - 24
     - 3
     - 182 to 184 ns
   * - ``reset_lane``
     - 44
     - 2
     - 184 ns
   * - ``workload``, ``registers``, ``reset_apb``, ``strobes``, ``lane_held``
     - 414
     - 5
     - 182 ns

Two results were set aside. In ``record_full`` the three records counted as
alone paired with the wrong strobe (1 ns from strobe to push, where the
pipeline takes 6 to 7), because that run fills the record FIFO. In
``saturation`` the one record counted as alone waited 965 ns behind window
accesses, so the engine had another task.

The bench runs its clocks at fixed phases, so not every synchronizer
resolution is reached. The four crossings on the way, from the lane to the
core (record), the core to the LMS clock (queue), the LMS clock to the core
(hand-off) and the core to the lane (weight request), can each take one more
destination cycle: 1, 4, 1 and 1 ns. The specification therefore gives 191 ns
as the longest time.
