Clean sign-off runs at 8be94a3 (run D), 3f3cfbe (run F) and 4399cf3 (run H)
============================================================================

Run
---

A fresh clone of commit ``8be94a3``, with ``build/`` empty, ran

.. code-block:: text

   make signoff NUM_CORES=12 CHECK_CORES=3 TOP_CHECK_CORES=8 SIGNOFF_FLAGS=--record

on 15 cores in one go, in 2 h 10 min (21:42 to 23:52). It builds the flow
of run C (the hold swaps of ``1a6b88d``, runs/cal_top_hold_eco.rst) from
the RTL: the lane to GDS, the top's placement while the lane is routed, the
top's tree, route, threshold ECO and clock and hold ECO, then every check.
Trial sessions of two to four threads each ran beside it. The clone sits outside the repository's checkout, so the sign-off's
lock and record checks were not applicable in it, and ``--record`` left
``runs/signoff.csv`` unchanged, byte for byte.

``make signoff`` exited with an error for one reason: flat timing, as the
script stood at ``8be94a3``, failed on its three clock rows of the core
clock's insertion targets (``top_core_clock`` in ``signoff/pending``).
From ``816c930`` on, the script reports those rows as open while the
pending list holds the target, as sign-off does with its own pending rows.
``make signoff-flat`` then ran again in the same clone at ``4ab5576`` on
run D's databases, with the results below.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane sign-off
     - ``SIGNOFF PASS cal_lane: 26 passed``; ``lane_clk`` 299.1 ps and
       ``lane_half_clk`` 298.0 ps at SS (limits 350 and 420 ps), 183.7 and
       188.0 ps at FF; clock matrix pass
   * - top sign-off (variant ``base_vt_ck``)
     - ``SIGNOFF PASS cal_top: 28 passed``; setup +19.5, +221.0 and
       +326.9 ps at SS, TT and FF; hold +10.3 ps at FF, +21.3 ps at TT,
       +37.7 ps at SS; LVS, routing and DRC pass; static drop 1.78%;
       130.3 mW at TT; clock transition 26.9 ps; clock matrix pass
   * - scan shift
     - ``SCAN SHIFT PASS``: 37 chains, 42,686 flops
   * - SLVT share, size, views
     - pass; SLVT 8 cells (0.0%), LVT 33.3% at the top; 206,092 placed
       cells; 10 files a level
   * - flat timing, script of ``8be94a3``
     - fail on the rows ``core_clk, top``, ``core_clk, all`` and
       ``lms_clk`` alone
   * - flat timing, script of ``4ab5576`` (``make signoff-flat``,
       13.5 min, exit 0)
     - ``OPEN`` at both corners. SS: setup +6.3 ps, hold +28.7 ps; FF:
       setup +318.4 ps, hold +1.0 ps; every path group met. Open as
       ``top_core_clock``: ``core_clk, top`` (mean 525.6 ps, limit 350),
       ``core_clk, all`` (567.1 ps of skew, limit 100) and ``lms_clk``
       (550.0 ps, limit 420) at SS, ``core_clk, all`` at FF; every other
       clock row met

The lane's DEF and netlist, the top's final DEF and netlist and its routed
database before the ECO have the same checksums as those of runs A and C,
so run D repeats them at 12 threads, the hold swaps' instances included.
The GDS and SPEF files were not compared beyond their checksums, which
differ.

Run F
-----

A fresh clone of commit ``3f3cfbe``, with ``build/`` empty, ran the same
command in one go, in 2 h 18 min (00:02 to 02:20), beside the trial of
run E (four threads, runs/cal_top_lane_views.rst). The flow differs from
``8be94a3`` only in flat timing's verdict on its clock rows and in message
IDs. ``make signoff`` exited with status 0.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane sign-off
     - ``SIGNOFF PASS cal_lane: 26 passed``; ``lane_clk`` 299.1 ps and
       ``lane_half_clk`` 298.0 ps at SS, 183.7 and 188.0 ps at FF; clock
       matrix pass; SLVT 0%, LVT 52.1%
   * - top sign-off (variant ``base_vt_ck``)
     - ``SIGNOFF PASS cal_top: 28 passed``, with the figures of run D;
       clock matrix pass
   * - scan shift, SLVT share, size, views
     - pass; 37 chains, 42,686 flops; SLVT 8 cells (0.0%); 206,092 placed
       cells; 10 files a level
   * - flat timing
     - ``OPEN`` at SS and FF with run D's figures: SS setup +6.3 ps, hold
       +28.7 ps; FF setup +318.4 ps, hold +1.0 ps; the rows of
       ``top_core_clock`` open

The final netlists and DEF of both levels are equal to run D's. The top's
SPEF differs from run D's only in its date line. The GDS files have the
same sizes and differ in 952 bytes (lane) and 1,480 bytes (top), which were
not examined further. ``runs/signoff.csv`` came out unchanged again.

Run H
-----

A fresh clone of commit ``4399cf3``, with ``build/`` empty, ran the same
command in one go, from 04:32 to 06:42 on the clock. The flow differs from
run F's in four ways: the lane's chains follow clock gate groups
(``SCAN_ORDER = gate``, runs/cal_lane_scan_order.rst) with the lane's 10%
transition margin at its global route repair; the lane views come from the
corrected writer (derated checks, tables over the transitions at the
clock and data pins, an early clock-to-output arc, runs/cal_top_lane_views.rst),
each corner in a session of its own; the top's whole flow, placement
included, reads the limited views, whose transition limit stands on the
data inputs alone; and the clock and hold ECO swaps no data-path cell,
since the three swaps of run C named cells of that build. ``make signoff``
exited with an error: the lane passed and the top failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane sign-off
     - ``SIGNOFF PASS cal_lane: 26 passed``; setup +133.2 ps at SS, hold
       +5.9 ps at FF; cell area 3,564.2 um2 against run F's 3,822.6 um2;
       20,219 cells (taps and fill apart), 1,154 of them hold cells
       (cells named ``hold`` and a number) against 3,639; SLVT 0%, LVT
       58.5%; the lane of variant ``hc2`` again, figure for figure
   * - lane clocks (``make lane-clocks``)
     - ``lane_clk`` 297.3 ps and ``lane_half_clk`` 287.8 ps at SS (limits
       350 and 420 ps), 211.6 and 189.3 ps at FF; spread 20.2 ps at SS,
       31.7 ps at FF; ``adc_half_clk`` +13.2 ps at SS and -0.4 ps at FF
       against the capture registers (window 30 ps); lane core flops 170.5
       to 177.7 ps after the pin at SS
   * - top sign-off (variant ``base_vt_ck``)
     - ``SIGNOFF FAIL cal_top: 26 passed; failed: slack, electrical``.
       Hold at FF -20.5 ps in func and ``scan_shift``,
       ``u_writeback/wt_index[2]`` into lane 0, 16 of 8,872 endpoints,
       -155.2 ps in all, every one into lane 0 (its weight and index
       inputs and ``scan_in[3]``). Two pins over their transition limits
       at SS and TT: ``place14915/A`` 381 ps (320 ps) and
       ``u_lane7/wt_data[6]`` 70.4 ps (60 ps). Setup met: +14.3 ps at SS
       (lane 7 into ``u_merge``), +305.3 ps at FF
   * - flat timing
     - ``FAIL``: FF hold -21.0 ps on ``core_clk``, 16 endpoints, -165.0 ps
       in all, the same endpoints; SS setup +13.2 ps, hold +32.2 ps; FF
       setup +304.2 ps; the rows of ``top_core_clock`` open
   * - scan shift, SLVT share, size, views
     - pass; 37 chains, 42,686 flops; top SLVT 8 cells (0.0%), LVT 32.8%;
       186,016 placed cells against about 190,000; 10 files a level

The top's sign-off and flat timing agree within 0.5 ps on the worst hold
path, where the earlier views read hold at the lanes' inputs 11 to 19 ps
kinder than flat timing (runs/cal_top_lane_views.rst).

Causes
~~~~~~

Hold into lane 0. The path is two cells long: the weight register's
``QN`` and one ``INVx4`` to the lane pin, 51.7 ps from the register's clock
pin at FF, against the 60.3 ps of the lane view's hold check. The global
route repair had met every lane input with the lanes' 35 ps hold margin.
Two sessions at FF alone timed the path again: one on the global route
database, routed again globally with the flow's layer adjustments and
estimated as ``grt_repair.tcl`` estimates (the trunk from placement at a
fifth of the resistance), and one on the routed database before the ECOs
with its extraction:

=================================  ==============  ==============
figure at FF, func                 global route    routed, before
                                   estimate        the ECOs
=================================  ==============  ==============
``u_lane0/core_clk``, late         264.6 ps        323.8 ps
weight register clock, early       319.5 ps        291.5 ps
hold at ``u_lane0/wt_index[2]``    +51.5 ps        -38.7 ps
=================================  ==============  ==============

The estimate puts the lane pins 59 ps early and the top's registers 28 ps
late, 90 ps in all against hold at the lanes' inputs, where the margin
covered 35. The threshold ECO then took 2.5 ps of hold (-41.2 ps), and the
clock ECO's swaps gave back 20.7 ps (-20.5 ps). Threshold swaps cannot
add 21 ps to a two-cell path, and the ECO with new cells (``make top-eco``)
is not part of the flow, so the fix goes into the global route repair.

Transitions. ``place14915`` is a ``BUFx2`` in front of lane 7's
``scan_in[3]``, driven by a ``BUFx3`` (``place14917``) 189 um away on the
same row, on M3 to M6. The second session above read its input at
184.4 ps, the routed top at 381.0 ps. ``u_lane7/wt_data[6]`` at 70.4 ps
was not traced. Both drivers are LVT already, so the threshold ECO's
transition pass, which swapped RVT drivers to LVT only, left them.

Mode inputs. The lanes' ``scan_enable`` and ``test_mode`` pins carry no
limit in views limited on the data inputs alone, and no check at the top
reads them. The threshold ECO's report, which holds unlimited pins to the
cells' 320 ps, showed ``scan_enable`` at up to 1,175 ps at lane 7 and
``test_mode`` at 401 ps. The lane's own sign-off takes these inputs from a
``BUFx4`` driver (85.8 ps at ``test_mode`` at SS, which reaches twelve
cells of the lane without an input buffer), so the top broke an
assumption of the lane's sign-off that sign-off does not see
(runs/cal_top_place_limited.rst).

The placement and global route figures beside run G's, the same flow with
the placement on the views without limits, are in
runs/cal_top_place_limited.rst.

Core clock targets
------------------

The top's registers are padded by a delay chain to the lanes' core flops,
so that the 100 ps between exchanging top and lane flops holds, and the
lane flops are held to 600 ps. 350 ps at the top's registers would need
the lanes' core flops at 450 ps or less, so the trunk's arrival at the
lane pins at about 290 ps at SS, against about 400 ps now. Three attempts
were made at the trunk, each with a different cause in view:

.. list-table::
   :header-rows: 1

   * - attempt
     - lane core flops, SS
     - top registers, SS
   * - RVT ``BUFx16f`` trunk at the tree step's estimate (variant v5,
       runs/cal_top_trunk.rst)
     - 667 to 827 ps
     - mean 647 ps
   * - five-times-wide trunk on M6 and M7 on planned guides (v6b, same
       record)
     - 593.8 to 613.3 ps
     - mean 540.4 ps
   * - SLVT trunk and threshold swaps of the delay chains on the routed
       top (``base_vt_ck``, runs/cal_top_closure.rst, this run)
     - 529.4 to 598.2 ps
     - mean 525.6 ps

Inverters in place of the trunk's buffers were no faster, because the
wire's resistance, not the stage count, sets the trunk's delay. The row
stays in ``signoff/pending`` with these figures.
