Clock relationship matrix
=========================

This is a draft, written from the design plan and the interface
specification before the RTL. It will be reconciled with the crossing report
of the sign-off run, and every difference will be settled in the design or
here.

The design has five clocks. At the top, ``lane_clk`` and ``lane_half_clk``
stand for the eight pairs ``laneN_clk`` and ``laneN_half_clk``. The lanes'
clocks are asynchronous to each other, and no path joins two lanes, because
the top has no register on a lane clock.

Relations
---------

Rows give the launching clock and columns the capturing clock. A cell names
the relation and, where data crosses, the schemes used there.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - from / to
     - ``lane_clk``
     - ``lane_half_clk``
     - ``core_clk``
     - ``lms_clk``
     - ``apb_clk``
   * - ``lane_clk``
     - sync
     - generated-sync, no path planned
     - async: Gray pointers, FIFO read, two-flop, toggle, reset
     - async, no path
     - async, no path
   * - ``lane_half_clk``
     - generated-sync, timed at 1 ns
     - sync
     - async, no path planned
     - async, no path
     - async, no path
   * - ``core_clk``
     - async: Gray pointers, toggle with held data, two-flop, reset
     - async, no path planned
     - sync
     - generated-sync, timed at 1 ns
     - async: toggle with held data, reset
   * - ``lms_clk``
     - async, no path
     - async, no path
     - generated-sync, timed at 1 ns
     - sync
     - async, no path planned
   * - ``apb_clk``
     - async, no path
     - async, no path
     - async: toggle with held data, reset
     - async, no path planned
     - sync

"Sync" is one clock. "Generated-sync" is a clock and the clock divided from
it, which are timed both ways and are never grouped or cut. "Async" pairs
have no phase relation, and data crosses them only through the schemes named
in the cell. "No path planned" marks an asynchronous pair that no crossing
should join. A path found there by the crossing report is an error of the
design.

The APB slave crosses only to ``core_clk``. Every register lives in the core
domain, and a window access reaches the SRAMs from there through the
synchronous core and LMS pair.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - ``lane_clk``
     - ``core_clk``
     - output FIFO and record FIFO write pointers
     - Gray pointer, two-flop synchronizer
   * - ``lane_clk``
     - ``core_clk``
     - output FIFO and record FIFO entries
     - FIFO storage, read after the pointer is seen
   * - ``lane_clk``
     - ``core_clk``
     - weight staging return toggle
     - toggle handshake
   * - ``lane_clk``
     - ``core_clk``
     - ``sts_loaded``, overflow flag
     - two-flop synchronizer per bit
   * - ``lane_clk``
     - ``core_clk``
     - dropped record
     - toggle, two-flop synchronizer, edge detect
   * - ``lane_clk``
     - ``core_clk``
     - lane reset (``sts_ready``, core side of the crossings)
     - reset synchronizer
   * - ``core_clk``
     - ``lane_clk``
     - output FIFO and record FIFO read pointers
     - Gray pointer, two-flop synchronizer
   * - ``core_clk``
     - ``lane_clk``
     - weight staging request toggle, slice and 16 weights
     - toggle handshake with held data
   * - ``core_clk``
     - ``lane_clk``
     - ``out_flush``, ``out_start``, ``cfg_record_enable``
     - two-flop synchronizer per bit, levels
   * - ``core_clk``
     - ``lane_clk``
     - core reset (lane side of the crossings)
     - reset synchronizer
   * - ``apb_clk``
     - ``core_clk``
     - request toggle, address, write data, write flag
     - toggle handshake with held data
   * - ``core_clk``
     - ``apb_clk``
     - response toggle, read data, error
     - toggle handshake with held data
   * - ``apb_clk``
     - ``core_clk``
     - APB reset
     - reset synchronizer
   * - ``core_clk``
     - ``apb_clk``
     - core reset
     - reset synchronizer

Each domain also takes its own reset port through its own reset
synchronizer, and each divided domain takes the released reset of its
divider.

Bounds
------

There are no clock groups and no full false paths. Every crossing keeps a
bound of ``set_max_delay -ignore_clock_latency`` with ``set_false_path
-hold`` on the same paths.

.. list-table::
   :header-rows: 1

   * - scheme
     - bound
     - reason
   * - Gray pointer
     - one source period (1 ns)
     - the pointer bits must arrive within one change of each other, so
       that the reader sees one code or the next
   * - FIFO storage to read register
     - one destination period
     - an entry is written at least two destination cycles before its
       pointer is seen
   * - toggle with held data
     - one destination period (1 ns into core or lane, 10 ns into APB)
     - data is held from before the toggle until the return toggle
   * - two-flop synchronizer
     - one destination period
     - one bit, sampled by its first stage
   * - reset synchronizer
     - one destination period
     - the release is sampled by the first stage

Between ``lane_clk`` and ``lane_half_clk``, and between ``core_clk`` and
``lms_clk``, every path is timed at the closest edge pair, 1 ns, in both
directions. No multicycle path is listed yet. A multicycle added later must
be listed here with its hold adjustment, the enable that makes it true, its
reason, and the proof or testbench assertion that covers it. The skew
between each source and its divided clock at the flops that exchange data is
held to 80 ps at SS and FF.

In ``scan_shift`` every clock is 10 ns and every gate passes every edge. A
chain holds flops of one clock only, so no shift path crosses a clock. The
crossings above keep their bounds in this mode.
