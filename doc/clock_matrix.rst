Clock relationship matrix
=========================

The design has five clocks. At the top, ``lane_clk`` and ``lane_half_clk``
stand for the eight pairs ``laneN_clk`` and ``laneN_half_clk``. The lanes'
clocks are asynchronous to each other, and no path joins two lanes, because
the top has no register on a lane clock. The forwarded clock
``adc_half_clk`` (``laneN_adc_half_clk`` at the top) clocks no register and
stands with ``lane_half_clk``, from which it is generated.

The matrix below is compared with the crossing report of sign-off and with
the exceptions of the constraints by ``scripts/check_clock_matrix.py``. The
script reads the relations table of this file, so the table is the only
copy of the matrix.

Relations
---------

Rows give the launching clock and columns the capturing clock. The row
``asynchronous`` stands for inputs that no clock times, which are the reset
ports.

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
     - generated
     - async: synchroniser, qualified, reset
     - async, no path
     - async, no path
   * - ``lane_half_clk``
     - generated, multicycle 2
     - sync
     - async, no path
     - async, no path
     - async, no path
   * - ``core_clk``
     - async: synchroniser, qualified, reset, other
     - async, no path
     - sync
     - generated
     - async: synchroniser, qualified, reset
   * - ``lms_clk``
     - async, no path
     - async, no path
     - generated
     - sync
     - async, no path
   * - ``apb_clk``
     - async, no path
     - async, no path
     - async: synchroniser, qualified, reset
     - async, no path
     - sync
   * - ``asynchronous``
     - async: reset, other
     - async: reset
     - async: reset
     - async: reset
     - async: reset

The cells read as follows.

.. list-table::
   :header-rows: 1

   * - cell
     - meaning
   * - sync
     - one clock
   * - generated
     - a clock and the clock divided from it, timed both ways and never
       grouped or cut. A multicycle path between them is written
       "generated, multicycle N" and is described under "Bounds".
   * - async: schemes
     - no phase relation. Data crosses only through the sign-off schemes
       named in the cell.
   * - async, no path
     - no phase relation, and no crossing may join the pair. A crossing
       found there is an error of the design.

The schemes are those of sign-off's crossing check. A synchroniser is a
two-flop synchronizer, used for Gray pointer bits, toggles and single
levels. A qualified crossing is FIFO storage or data held behind a toggle,
read only under a synchronized pointer or toggle. A reset crossing ends in
a reset synchronizer. At the top, an other crossing is a reset that enters a
hardened lane, whose reset synchronizers the lane's own crossing check
judges. A lane pin that feeds registers of two clocks (``core_rst_n`` is
read by ``core_clk`` and ``lane_clk`` registers) is judged against each of
them except the launching clock.

Checking the matrix
-------------------

The crossing report is written by sign-off and then compared::

    signoff run signoff/cal_lane.toml --only crossings --out build/signoff/cal_lane_crossings
    python3 scripts/check_clock_matrix.py --config signoff/cal_lane.toml build/signoff/cal_lane_crossings/crossings/crossings.tsv

For a database other than the configuration's, such as the placed lane,
``-D odb=FILE`` is added to the first command. The top is checked the same
way with ``signoff/cal_top.toml``. ``make signoff`` runs the script on the
reports of both whole sign-off runs, ``build/signoff/cal_lane_full`` and
``build/signoff/cal_top_full`` (``crossings/crossings.tsv`` in each), and
fails when either comparison fails.

On the reports of the last whole runs, of the routed lane and of the routed
top (variant v5), the script passes. The lane's 3,169 crossings and the
top's 110 each fall in a listed cell, and the top's only exceptions between
generated clocks are the multicycles of the converter inputs, setup 2 and
hold 1 for each lane, which the cell lists.

The script fails on a crossing between clocks that the matrix gives no path,
on a crossing between asynchronous clocks whose scheme the cell does not
list or that has no sign-off entry, and on a crossing between synchronous or
generated clocks. It reads the SDC of each mode that the configuration
lists, and fails on a false path, multicycle path, maximum or minimum delay
or clock group between synchronous or generated clocks, unless the cell
lists that multicycle. It also fails when the report, the table or an SDC
cannot be read, on a report that lists no crossing, and on an exception
whose clocks it cannot tell. ``make ci-bad-inputs`` checks that it rejects
``tests/cases/crossings_unsynchronized.tsv``, a report with a crossing that
no sign-off entry takes, and ``tests/cases/clock_matrix_multicycle_unlisted.sdc``,
a multicycle of three lane periods on a converter input, read for ``func``
with the one-crossing report ``tests/cases/crossings_apb_reset.tsv``, which
passes alone.

The report names the master of a generated clock, so the cells of
``lane_half_clk`` and ``lms_clk`` are judged by those of ``lane_clk`` and
``core_clk``. The pairs of ``lane_half_clk`` were checked once by timing
paths on the placed lane (see "Crossing report"). Clocks of two different
lanes are judged as a pair with no path.

Crossing report
---------------

The lane's report comes from ``signoff run signoff/cal_lane.toml --only
crossings`` on the placed lane (``3_place.odb``), which passed with every
crossing listed. Counts are register pairs, as the report lists them.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
     - crossings
     - registers
   * - ``asynchronous``
     - ``lane_clk``
     - reset
     - 4
     - ``core_rst_n`` into ``u_core_caught_reset``, ``lane_rst_n`` into
       ``u_divider_reset``
   * - ``asynchronous``
     - ``lane_half_clk``
     - reset
     - 2
     - ``lane_rst_n`` into ``u_half_reset``
   * - ``asynchronous``
     - ``core_clk``
     - reset
     - 2
     - ``core_rst_n`` into ``u_core_reset``
   * - ``lane_clk``
     - ``core_clk``
     - synchroniser
     - 19
     - write pointers of both FIFOs (8 bits), ``u_staging.ack``,
       ``u_rec_fifo.drop_toggle``, the eight slice valid bits and the
       overflow flag
   * - ``lane_clk``
     - ``core_clk``
     - qualified
     - 1,160
     - output FIFO entries (1,024) and record FIFO entries (136) into the
       read registers
   * - ``lane_clk``
     - ``core_clk``
     - reset
     - 2
     - the released lane reset into ``u_lane_seen_reset``
   * - ``core_clk``
     - ``lane_clk``
     - synchroniser
     - 12
     - read pointers of both FIFOs (8 bits), ``u_staging.request``,
       ``out_flush``, ``out_start`` and ``cfg_record_enable``
   * - ``core_clk``
     - ``lane_clk``
     - qualified
     - 1,968
     - the staged weights into the weight flops of every slice (1,920) and
       the staged slice number into the valid bits and slice gates (48)

The report names ``lane_clk`` for all of these. The split between
``lane_clk`` and ``lane_half_clk`` comes from the registers of each clock
and the timing paths between the clocks in ``func``, in an OpenSTA session
on the same database with the lane's constraints. The half-rate registers
are ``u_capture`` and ``u_control.u_half_reset``, 139 flops.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - where
   * - ``core_clk``
     - ``lane_half_clk``
     - 0
     -
   * - ``lane_half_clk``
     - ``core_clk``
     - 0
     -
   * - ``lane_half_clk``
     - ``lane_clk``
     - 150
     - 80 data inputs of ``u_regroup``, 2 of the lane reset synchronizer,
       and 68 shift paths to chain neighbours
   * - ``lane_clk``
     - ``lane_half_clk``
     - 68
     - scan inputs of ``u_capture``, all shift paths

The shift paths exist because a chain holds flops of both clocks. ``func``
holds them off by case analysis but still times them at 1 ns, as for any
path of a generated pair.

The whole sign-off run of the routed lane gave the same counts.

The top's report comes from the whole sign-off run of the routed top
(variant v5). It sees no crossing inside the lanes, which the lane's own
report covers.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - scheme
     - crossings
     - registers
   * - ``asynchronous``
     - ``core_clk``
     - reset
     - 4
     - ``core_rst_n`` into the divider and LMS reset synchronizers
   * - ``asynchronous``
     - ``apb_clk``
     - reset
     - 2
     - ``apb_rst_n`` into ``u_apb_reset``
   * - ``asynchronous``
     - ``laneN_clk``
     - other
     - 8
     - ``laneN_rst_n`` into each lane's ``lane_rst_n`` pin
   * - ``core_clk``
     - ``laneN_clk``
     - other
     - 8
     - the released core reset into each lane's ``core_rst_n`` pin
   * - ``apb_clk``
     - ``core_clk``
     - synchroniser
     - 1
     - ``u_apb.request``
   * - ``apb_clk``
     - ``core_clk``
     - qualified
     - 49
     - the held request address, data, strobe and write flag
   * - ``apb_clk``
     - ``core_clk``
     - reset
     - 2
     - the released APB reset into ``u_apb_seen_reset``
   * - ``core_clk``
     - ``apb_clk``
     - synchroniser
     - 1
     - ``u_apb.answer``
   * - ``core_clk``
     - ``apb_clk``
     - qualified
     - 33
     - the held response data and error into the read registers
   * - ``core_clk``
     - ``apb_clk``
     - reset
     - 2
     - the released core reset into ``u_core_caught_reset``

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
     - Gray pointer, synchroniser
   * - ``lane_clk``
     - ``core_clk``
     - output FIFO and record FIFO entries
     - qualified, read after the pointer is seen
   * - ``lane_clk``
     - ``core_clk``
     - weight staging return toggle
     - toggle, synchroniser
   * - ``lane_clk``
     - ``core_clk``
     - slice valid bits (``sts_loaded``), overflow flag
     - synchroniser per bit
   * - ``lane_clk``
     - ``core_clk``
     - dropped record
     - toggle, synchroniser, edge detect
   * - ``lane_clk``
     - ``core_clk``
     - released lane reset (``sts_ready``, core side of the crossings)
     - reset synchronizer
   * - ``core_clk``
     - ``lane_clk``
     - output FIFO and record FIFO read pointers
     - Gray pointer, synchroniser
   * - ``core_clk``
     - ``lane_clk``
     - weight staging request toggle
     - toggle, synchroniser
   * - ``core_clk``
     - ``lane_clk``
     - staged slice number and 16 weights
     - qualified, held until the lane returns the toggle
   * - ``core_clk``
     - ``lane_clk``
     - ``out_flush``, ``out_start``, ``cfg_record_enable``
     - synchroniser per bit, levels
   * - ``core_clk``
     - ``lane_clk``
     - the top's released core reset, at the lane's ``core_rst_n``
     - reset synchronizer
   * - ``apb_clk``
     - ``core_clk``
     - request toggle, address, write data, write flag
     - toggle with held data
   * - ``core_clk``
     - ``apb_clk``
     - response toggle, read data, error
     - toggle with held data
   * - ``apb_clk``
     - ``core_clk``
     - APB reset
     - reset synchronizer
   * - ``core_clk``
     - ``apb_clk``
     - core reset
     - reset synchronizer

Each domain also takes its own reset port through its own reset
synchronizer, which the raw reset clears and the released reset of the
domain before it in the release order sets free. In the lane alone,
``core_rst_n`` is a port, so the lane side of the core reset shows as an
asynchronous input into ``u_core_caught_reset``. At the top that pin is driven
by the top's released core reset, a ``core_clk`` register.

Exceptions
----------

The constraints make these exceptions, in both modes unless the table says
otherwise. Only the top's multicycle on the converter inputs lies between
generated clocks. It is described with its cover under "Bounds".

.. list-table::
   :header-rows: 1

   * - level
     - exception
     - pair
   * - lane
     - ``set_max_delay -ignore_clock_latency`` of one period and
       ``set_false_path -hold``
     - ``lane_clk`` to ``core_clk`` and ``core_clk`` to ``lane_clk``
   * - lane
     - the same from ``lane_rst_n`` and ``core_rst_n``
     - asynchronous inputs
   * - top
     - ``set_max_delay -ignore_clock_latency`` of one period and
       ``set_false_path -hold``
     - ``core_clk`` to each ``laneN_clk``, ``apb_clk`` to ``core_clk``
   * - top
     - ``set_max_delay -ignore_clock_latency`` of 10 ns and
       ``set_false_path -hold``
     - ``core_clk`` to ``apb_clk``
   * - top
     - ``set_max_delay`` of one period from ``core_rst_n`` and
       ``laneN_rst_n``, of 10 ns from ``apb_rst_n``, and
       ``set_false_path -hold`` from all of them
     - asynchronous inputs
   * - top, ``func`` only
     - ``set_multicycle_path -setup 2`` and ``set_multicycle_path -hold 1``
     - converter inputs ``laneN_adc_*``, with input delays on
       ``laneN_half_clk``, to ``laneN_clk``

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
directions, with one exception at the top. A multicycle must be written
into its cell of the relations table and listed here with its hold
adjustment, the enable that makes it true, its reason, and the proof or
testbench assertion that covers it.

.. list-table::
   :header-rows: 1

   * - path
     - setup, hold
     - enable
     - reason
     - cover
   * - converter inputs ``laneN_adc_decision``, ``laneN_adc_reference``
       and ``laneN_adc_strobe``, with input delays on ``laneN_half_clk``,
       into the lane's timing model, captured by ``laneN_clk`` (top,
       ``func`` only)
     - Setup 2. Hold 1, which moves the hold check from the first lane edge
       after the launch back to the launch edge.
     - ``u_control.half_enable`` of each lane. It toggles at every lane edge
       once the divider is released, so that ``u_control.u_half_gate``
       passes every second lane edge as ``lane_half_clk``. ``scan_enable``,
       the gate's test enable, is 0 in ``func``.
     - The lane's model keeps no check against its internal half-rate
       clock, so it times the converter pins against ``lane_clk``. The
       converter inputs reach no lane register but the decision, reference
       and strobe registers of ``u_capture`` (121 flops), which
       ``lane_half_clk`` clocks with the unit's 16 memory bits. A word
       launched at a
       half-rate edge is therefore taken at the next one, two lane periods
       later, and the capture at the launch edge itself takes the word
       before it. The lane's own sign-off times the same pins against
       ``lane_half_clk`` at 2 ns, and flat timing across the hierarchy
       times them against the half-rate clock at its gate, where this
       exception does not apply.
     - Bench assertions in ``cal_tb_checker`` at the lane pins, active in
       all twelve runs of the bench at both levels and in gate simulation.
       For each lane they check that ``adc_half_clk``, the capture clock
       forwarded from the divider gate, rises only at a ``lane_clk`` rising
       edge and never at two successive ones, and that the converter word
       stands unchanged from the lane edge between two half-rate edges to
       the next half-rate edge. The output check then holds every sample
       to the word taken at a half-rate edge. A failure ends the run in
       ``BENCH FAIL``, and ``make ci-bad-inputs`` requires the failure on
       ``tests/cases/bench_half_clock_every_edge.patch``, whose divider
       passes every lane edge. The capture registers themselves are not
       visible at the pins (see "Open differences").

The skew between each source and its divided clock at the flops that
exchange data is held to 80 ps at SS and FF.

The pair ``lane_half_clk`` and ``core_clk`` has no bound because no path
joins it. Were one added, the lane's constraints would time it as a
synchronous path, since their bounds name ``lane_clk`` alone.

In ``scan_shift`` every clock is 10 ns and every gate passes every edge, so
the lane's half-rate flops shift on ``lane_clk`` and no shift path crosses a
clock. The crossings above keep their bounds in this mode.

Open differences
----------------

- The script judges ``lane_half_clk`` and ``lms_clk`` by their master's
  cell, because the report names the master. The lane's own pairs of
  ``lane_half_clk`` were checked once by hand as described above, and
  ``lms_clk`` has not been checked.
- The converter multicycle's cover checks the half-rate clock and the
  word at the lane pins, not the capture registers. A register of
  ``u_capture`` clocked by the ``lane_clk`` branch would pass it when it
  holds one of decisions 0 to 10 of slices 0 to 3, which the regroup reads
  only at the lane edge between two half-rate edges and no memory bit
  takes. ``tb/cal_tb_capture_check.sv``
  checks the registers themselves, bound to ``cal_capture``, and fails on
  ``tests/cases/bench_capture_on_lane_clk.patch``. Sign-off's design check
  rejects a bound module in the bench, which must not reach inside the
  design, so the file is not in the bench's file list.
