Top closure: rebuild from a clean checkout and the clock skew ECO
==================================================================

Run
---

A fresh clone of commit ``38c2919``, with ``build/`` empty, ran

.. code-block:: text

   make signoff NUM_CORES=12 CHECK_CORES=3 TOP_CHECK_CORES=8 SIGNOFF_FLAGS=--record

on 15 cores, in 2 h 8 min. Against the release build the flow differs in
the top alone: a port buffer after each ``scan_out`` gate at the tree step
(``scan_outputs.tcl``), 35 ps more hold uncertainty at the lanes' clock
pins during the hold repair after global routing (``grt_repair.tcl``,
``REPAIR_LANE_HOLD_MARGIN``), and a threshold ECO with a 25 ps setup margin
and a transition pass (``vt_eco.tcl``). The clean clone sits outside the
repository's checkout, so the sign-off's lock check was not applicable in
it (its reference lies beside the main checkout only).

The clock skew ECO (``make top-clock-eco``, commit ``6a1592f``) then ran by
hand on the same clone's databases, followed by ``make -j5 -k
signoff-top-checks SIGNED_TOP=base_vt_ck TOP_CHECK_CORES=9
SIGNOFF_FLAGS=--record`` and, after the flat timing's Liberty list got
SLVT (commit ``7617fb1``), ``make signoff-flat SIGNED_TOP=base_vt_ck``.
``make signoff`` at ``7617fb1`` runs the same stages in that order, but it
has not been run from a clean checkout in one go.

Lane
----

Equal to the release build in every figure that both runs report:
``SIGNOFF PASS cal_lane: 26 passed`` (lock, record and others not
applicable), ``lane_clk`` 299.1 ps and ``lane_half_clk`` 298.0 ps at SS
(183.7 and 188.0 ps at FF), clock matrix pass, SLVT 0%, LVT 52.1%, 22,710
cells. Build to GDS: 24 minutes.

Top, ``make signoff`` (variant ``base_vt``)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - figure (flow mode, both corners, except where named)
   * - tree step
     - 37 ``scan_out`` ports gated and buffered (FLW-0976); core registers
       padded to 570.3 ps (mean), lane pins 407.6 ps, by the tree step's
       estimate at SS
   * - repair after global routing
     - setup -95.2 ps before, -101.8 ps after the design repair (593
       buffers), -71.8 ps after the setup repair (``u_lane7/wt_data[5]``,
       the weight bus of lanes 6 and 7; +0.4 ps in the release build);
       hold -13.1 ps with the lanes' margin, +10.9 ps after the hold
       repair; -71.9 ps after the last transition repair; 743 cells
   * - detailed route
     - 14,656, 2,092, 1,283, 82, 49, 46, 46, 0 violations, 46 minutes at
       12 threads
   * - threshold ECO
     - 1,843 cells swapped (1,836 in the first setup pass, 3 transition
       drivers); flow-mode setup -165.3 to -7.4 ps (``u_align/group_good``,
       a flow-mode path), hold -18.2 ps untouched
   * - sign-off, ``--record``
     - ``SIGNOFF FAIL cal_top: 27 passed; failed: slack``. Electrical,
       routing, LVS and DRC pass. Setup +19.7 ps at SS; hold -18.2 ps at
       FF on 2 of 8,872 endpoints: ``scan_in[3]`` into lane 0 and
       ``scan_in[7]`` into lane 1 (-4.6 ps)
   * - flat timing
     - SS: setup +7.3 ps, hold +14.7 ps. FF: hold -32.1 ps on 16
       ``core_clk`` endpoints into lanes 0 and 1 (``scan_in[3]``,
       ``scan_in[7]`` and the weight bus)
   * - scan shift, size, views, SLVT share
     - pass: 37 chains, 42,686 flops; 206,092 placed cells; 10 files a
       level; SLVT 0%, LVT 33.3%

Cause of the hold misses
~~~~~~~~~~~~~~~~~~~~~~~~~

The repair after global routing met these endpoints with 45 ps of hold
uncertainty (more than +11.8 ps, since they are not among the ten worst),
and the extraction missed them by 18.2 ps with 10 ps, so the estimate was
at least 64 ps kind on them. Flat timing shows where: the lanes' core
flops come 64 ps (SS) and 76 ps (FF) after the top's registers in the
mean (579.3 against 514.8 ps at SS, 387.6 against 311.9 ps at FF),
whereas the tree step had padded the top's registers to the lanes at its
own estimate (570.3 ps against 572.8 ps). The top's registers came out
55 ps earlier than the tree step's estimate and the lanes' pins 40 ps
later (448 against 407.6 ps at SS). Which part of each estimate errs was
not measured; the margin at the lanes' pins in the repair is no cure for a
skew that the tree step sets.

Clock skew ECO (variant ``base_vt_ck``)
---------------------------------------

``flow/cal_top/clock_eco.tcl`` swaps the flavour of clock buffers that
carry no data, so that every wire stays as routed. The list was chosen by
timing the sign-off run's routed top at SS and FF with its extraction and
the lanes' views, one step at a time (sessions of the sign-off's own
timing set-up; figures are sign-off's worst setup at SS and hold at FF):

.. list-table::
   :header-rows: 1

   * - swaps (cumulative)
     - lane 0 / lane 7 core pin, SS
     - setup SS
     - hold FF
   * - none
     - 447.9 / 440.9 ps
     - +19.7
     - -18.2
   * - SLVT on ``core_trunk_0`` to ``_7`` (root to lanes 0 to 3)
     - 400.7 / 414.7
     - +2.1
     - -1.3
   * - RVT on ``core_trunk_8``, ``_9`` (lanes 4 to 7)
     - 400.6 / 439.4
     - +21.3
     - -1.3
   * - RVT on ``core_trunk_10``, ``_11``
     - 400.6 / 451.0
     - +9.7
     - -1.3
   * - RVT on ``core_delay_1``, ``_2``, ``_16``, ``_17`` (top registers
       and ``lms_clk`` 11.5 ps later at SS, 3.7 ps at FF)
     - 400.6 / 451.0
     - +19.5
     - +1.9

Other trials: RVT on the delay chains alone (5, 10, 15 of each) moved the
top's registers 28, 55 and 86 ps later at SS but only 9, 18 and 28 ps at FF,
and took setup at SS to -2.8, -30.2 and -61.1 ps before hold at FF was met.
SLVT on the trunk moves the lanes about 2.8 times as far at SS as at FF,
and RVT on the chains about 3 times, so swaps can shift the skew at FF
only at three times its cost at SS. The trunk of lanes 0 and 1 has no
further buffer to swap.

Sign-off of ``base_vt_ck``
~~~~~~~~~~~~~~~~~~~~~~~~~~

``SIGNOFF PASS cal_top: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, faults, record``, with ``--record`` (runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +19.5 ps at SS (``u_lane7/out_data[22]`` to ``u_align``),
       +221.0 ps at TT, +326.9 ps at FF; hold +1.9 ps at FF
       (``scan_in[3]`` into lane 0), +9.0 ps at TT, +13.0 ps at SS; shift
       mode met
   * - electrical
     - no pin over; worst transition 52.5 ps at SS (``u_lane1/core_rst_n``)
   * - clocks
     - clock transition 26.9 ps at TT; port skew 10.3 ps (``core_clk``)
   * - routing, LVS, DRC
     - pass; DRC in the deck's 303 of 1,512 windows (191,120 markers in 19
       rules that stock blocks break too, not judged)
   * - power, IR
     - 130.3 mW at TT on the bench workload; static drop 1.78%
   * - bench, coverage, mutants, gate simulation
     - 24 of 24; lines 99.3%, branches 98.7%; 29 of 30 and 20 of 20
       control (survivor 19 is the flop tied to its reset value); 24 of 24
   * - clock matrix, scan shift, SLVT share, size, views
     - pass; 37 chains, 42,686 flops; SLVT 8 cells (0.0%), LVT 33.3%;
       206,092 placed cells; 10 files a level

Flat timing of ``base_vt_ck``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - corner
     - result
   * - SS
     - setup +6.3 ps, hold +13.0 ps; lanes 0 to 3's core flops 529.4 to
       542.1 ps, lanes 4 to 7's 579.2 to 598.2 ps (limit 600); top
       registers mean 525.6 ps (limit 350); ``lms_clk`` 521.3 to 550.0 ps
       (limit 420)
   * - FF
     - setup +318.4 ps; hold -12.0 ps on one endpoint (``scan_in[3]`` into
       lane 0's staging register), every other group met; lanes' core
       flops 383.0 ps against the top's 315.4 ps in the mean

What failed or was not checked
------------------------------

- Flat timing misses hold at FF by 12.0 ps on one endpoint, which
  sign-off with the lanes' views meets by 1.9 ps: the views read hold at
  the lanes' inputs 11 to 19 ps kinder than flat timing
  (runs/cal_top_lane_views.rst). Sign-off passes on views known to be
  kind there; the corrected view writer is still not built.
- The skew between the top's registers and the lanes' core flops comes
  from the tree step's estimates; it was compensated on the routed
  database, not fixed at its cause. The margin of the swap list is thin
  (hold +1.9 ps, setup +19.5 ps in sign-off).
- In flow mode the ECO's session reads setup -19.4 ps on
  ``u_lane7/core_rst_n``, which the sign-off modes time by case analysis
  of ``test_mode`` and meet; that path was not read further.
- The top's core clock targets (350 ps at top registers, 420 ps
  ``lms_clk``) stay missed (``signoff/pending``, ``top_core_clock``).
- ``make signoff`` at ``7617fb1`` was not run in one go from a clean
  checkout; its stages were, in two runs on one clone.

Afterwards: the flat hold miss at FF was closed by hold swaps of three port
buffers in the same ECO stage (runs/cal_top_hold_eco.rst).
