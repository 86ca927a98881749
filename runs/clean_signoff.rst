Clean sign-off runs at 8be94a3 (run D) and 3f3cfbe (run F)
==========================================================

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
