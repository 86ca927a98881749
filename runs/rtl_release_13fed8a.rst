RTL release 13fed8a: the core reset seen on an edge by the lane and APB sides
=============================================================================

The RTL frozen at ``4872d8b`` took the core reset into the lane and APB sides
of their crossings through a reset synchronizer with asynchronous clear, and
that reset reached registers of the lane and APB clocks that it does not
clear through logic. ``13fed8a`` mends it, and the interface specification
names it under "RTL freeze". Both levels were built again from a clean
checkout (run O, runs/clean_signoff.rst): the lane signed off; the top met
setup and hold but failed sign-off's macros check (the lane abstract in its
database differs from the final lane's) and flat timing's lane core clock
insertion (lanes 4 and 5 at 603.9 and 600.6 ps against 600 ps at SS).

The cause
---------

A reset that asserts asynchronously reached, through logic, registers on
another clock. At the first edge of that clock after the assertion, each
register could take the reset or not.

- Lane side. ``lane_link_reset_n = lane_reset_n & core_seen_reset_n``, and
  ``core_seen_reset_n`` followed ``core_rst_n`` at once. The staging buffer's
  ``request_sync`` and ``ack`` take the link reset as a synchronous reset,
  and the weight load was ``lane_own_reset_n && (request_sync ^ ack)``. When
  ``request_sync`` took the reset and ``ack`` did not, the weight bank, which
  the link reset does not clear, took a staging buffer that the core reset
  had cut short: a slice of mixed codes, with its valid bit set.
- APB side. ``core_down`` (``!core_seen_reset_n``) followed the core reset at
  once and entered the next state of ``busy``, ``apb_pready``,
  ``apb_pslverr`` and ``apb_prdata``, which only the APB reset clears. When
  ``apb_pready`` took the ``core_down`` branch and ``apb_pslverr`` did not, a
  waiting read ended with ``pslverr`` 0 and data 0.

The mend
--------

Both sides take the core reset through the reset synchronizer with
asynchronous clear, renamed ``u_core_caught_reset``, which holds a core reset
of any length, and one more register of their own clock,
``core_seen_edge_n``. The link reset and ``core_down`` therefore change at an
edge of the clock of the registers that they reach, so every register takes
one value of them. ``test_mode`` still gives the raw reset.

A toggle that the core reset makes on the core side (the weight ``request``,
the APB ``answer``) changes at a core edge after the reset falls and passes
two registers of the far clock, while ``core_seen_edge_n`` takes the reset at
the first or second far edge after it falls. The far side therefore sees the
reset no later than such a toggle. The weight load is gated by the link
reset again, now that it changes on lane edges, so the lane does not act on
the request toggle that the core reset makes. On the APB side ``busy &&
core_down`` comes before ``busy && answered`` in the answer logic.

Every other reset that crosses a clock boundary was read again for the same
pattern: the core side takes the lane and APB resets through plain
synchronizers (since ``4872d8b``), and the lms and core domains take one
reset on clocks of one source. No other place was found.

The specification's section "Resets" gives the new bounds: the APB side sees
the core in reset from the second ``apb_clk`` edge after ``core_rst_n``
falls at the latest, and an access that is waiting or in its setup phase
then ends by the fourth edge, with ``pslverr`` or with the register's value
if the core had answered it. The reference model describes neither case, so
it did not change.

The test
--------

``make test-reset-race`` (``tb/cal_reset_race_tb.sv``, Icarus, part of
``make ci``) creates the races that zero-delay simulation resolves one way.

- Part 1 drives one ``cal_lane``: round A of all eight slices, round B of
  slices 0 to 6, so that the weight toggle is at 1, then 12 of the 16
  transfers of round B's slice 7 and a core reset of 60 ns. ``ack`` is forced
  to keep its value across the first lane edge after the link reset falls.
  Slice 7 of the bank must then be one whole set of codes, and every valid
  bit must stay set.
- Part 2 drives ``cal_top_clocks`` with ``cal_apb_regs`` and cuts a core
  reset into a read of ``ID`` at 14 offsets, one of them in the setup phase.
  Where ``core_down`` rises between ``apb_clk`` edges, ``apb_pslverr`` is
  forced to keep its value across the next edge. Each read must end within
  8 APB cycles with ``pslverr``, or without it and with 0x43414c01.
- In both parts a monitor checks that the core reset seen on the lane and
  APB sides changes in the time step of an edge of their clock only.

.. code-block:: text

   RTL before the mend (make test-reset-race RESET_RACE_RTL=<copy of rtl/ at f9e13f6>):
   lane race: link reset fell at 809.730 ns, between lane edges, ack held at 1 across the lane edge at 809.870 ns
   ERROR 1269.730 ns: lane after the core reset: slice 7 holds a mix, indices 0-11 from round B slice 7, indices 12-15 from round B slice 6
   lane edge monitor, weight reload: FAIL, 2 changes of core_seen_reset_n, 1 between clock edges
   top attempt 13: core reset +24.610 ns from the setup edge (waiting), core_down +24.610 ns, pslverr held at +30.000 ns, pready in access cycle 4, pslverr 0, prdata 0x00000000: FAIL, neither pslverr nor the ID
   top reads: FAIL, 14 of 14 attempts failed
   top edge monitor, reads: FAIL, 56 changes of core_seen_reset_n, 28 between clock edges
   BENCH FAIL

   RTL of 13fed8a:
   lane race: link reset fell at 809.870 ns, at a lane edge, ack held at 1 across the lane edge at 810.870 ns
   lane slice 7: indices 0-15 from round A slice 7
   top attempt 12: core reset +21.930 ns from the setup edge (waiting), core_down +30.000 ns at an apb edge, pready in access cycle 4, pslverr 0, prdata 0x43414c01: PASS
   top reads: PASS, 0 of 14 attempts failed
   top edge monitor, reads: PASS, 56 changes of core_seen_reset_n, 0 between clock edges
   BENCH PASS

What the test does not cover:

- One register is forced in each part (``ack``; ``apb_pslverr``). The other
  outcomes of the races (``request_sync`` keeping its value, ``busy``,
  ``pready`` or ``prdata`` missing the edge) and metastability that resolves
  late are not modelled.
- On ``13fed8a`` ``core_down`` rises at an APB edge, from a register of that
  clock, so part 2 forces nothing there: holding a register against a level
  that was stable for a whole cycle is a setup failure that timing analysis
  covers. Part 2's pass on this RTL rests on the edge monitor and the
  zero-delay answer logic. A ``core_down`` rise in the very time step of an
  APB edge would also be taken as one at an edge; the offsets avoid it.
- On ``13fed8a`` the lane's link reset falls at a lane edge, where no race
  exists; part 1 still forces ``ack`` and passes because the link reset
  gates the load.
- Part 1 uses one fall time of the core reset (0.23 ns after a core edge)
  and one transfer count; part 2 reads ``ID`` only, with no write or window
  access. The monitors run with ``test_mode`` at 0 and are off during the
  lane resets.

The lane and top benches (``signoff run --only design,bench``) and the
four-state run pass on ``13fed8a``.
