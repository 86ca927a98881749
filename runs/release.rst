Release build: make signoff from a clean checkout
=================================================

Run
---

A fresh clone of commit ``3be049c``, with ``build/`` empty, ran

.. code-block:: text

   make signoff NUM_CORES=12 CHECK_CORES=3 TOP_CHECK_CORES=8 SIGNOFF_FLAGS="--release --record"

on 15 cores. It built the lane to GDS (58 minutes, 40 of them in detailed
routing), placed the top while the lane was routed, and built the top's
tree, global route with its repair, detailed route, finish and threshold
ECO with the routed lane's views (variant ``base_vt``).

Both sign-off runs inside it stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff`` takes ``--record`` and ``--release`` only in separate runs.
Each level's whole run was therefore made by hand on the same databases,
with ``--record`` (``make lane-signoff SIGNOFF_FLAGS=--record``, then the
clock matrix check), and then its ``--release`` run. ``make signoff`` now
takes ``SIGNOFF_FLAGS=--record``, and ``make release`` runs the release bars
of both levels afterwards (commit ``b5349f4``). Nothing else of the build
was repeated.

Lane
----

The lane of the release build is the r2 lane again: the same flow, and the
same figures to the last digit in every check that both runs report.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - whole run, ``--record``, ``-j 3``
     - ``SIGNOFF PASS``, 27 checks passed (54 minutes)
   * - ``--release``, ``-j 3``
     - ``SIGNOFF PASS``, 28 checks passed, record within its bars
   * - setup, hold (SS and FF, both modes)
     - +129.0 ps at SS, +8.7 ps at FF (``scan_shift``)
   * - routed cells, utilization
     - 22,710, 65.7%
   * - router and DRC violations
     - 0 and 0
   * - power at TT (bench workload), static drop
     - 10.84 mW, 0.42%
   * - ``lane_clk`` and ``lane_half_clk`` at SS (``make lane-clocks``)
     - 280.3 to 299.1 ps and 284.7 to 298.0 ps
   * - ``adc_half_clk`` against the capture registers
     - +11.7 ps at SS, -1.1 ps at FF
   * - mutants caught (bench of ``3be049c``)
     - 28 of 30, 17 of 20 control
   * - clock matrix check
     - pass

Top
---

The top was placed with the placed lane's views while the lane was routed
(top synthesis, floorplan and placement took 38 minutes on 3 threads), and
its tree (4.8 minutes) and global route read the routed lane's views.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - global route
     - no overflow on any layer, 696 mm of wire, 24 minutes on 12 threads
   * - repair after global routing (flow mode, both corners)
     - setup -87.6 ps before repair (``u_align``'s scan-enable pins, which
       the flow mode leaves free), -192.5 ps after the transition repair
       (lane 7's weight inputs), +0.4 ps after the setup repair, -55.1 ps
       after the last transition repair; hold +7.4 to +9.3 ps; 768 cells
   * - detailed route, violations after each pass
     - 15,863, 2,246, 1,488, 82, 49, 49, 49, 11, 4, 0 (33, 33, 13, 6, 12,
       11 and about 10 minutes a pass after that, 12 threads)
   * - threshold ECO on the routed top (flow mode, extraction)
     - 1,642 RVT cells swapped to LVT; setup -159.0 to -29.3 ps, total
       -18.3 to -0.10 ns; hold -26.0 ps (a lane's ``scan_in``)

The last transition repair buffers the far lanes' weight inputs to the
lanes' 60 ps input limit and gives back the setup that the repair before it
had won. In v9b, repaired twice, it cost 10.3 ps; here, in the single pass
of a clean build, 55.1 ps. The threshold ECO on the routed top won it back.

Checks in ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, top netlist with the lane's in each lane
     - pass: 37 chains, 42,686 flops, 3,025 cycles (849 s of simulation)
   * - SLVT share
     - pass: 0% at both levels (LVT 52.1% in the lane, 32.6% at the top)
   * - size
     - pass: 206,080 placed cells (8 x 22,710 and 24,400; 18,338 buffers
       and 30,722 hold cells among them) against about 190,000, 8 SRAMs
   * - hand-off views
     - pass: ten files a level with their manifests
   * - flat timing, SS
     - fail: setup -4.1 ps on 4 ``core_clk`` endpoints, hold +20.4 ps;
       top registers over 350 ps and ``lms_clk`` over 420 ps
   * - flat timing, FF
     - fail: setup +316.4 ps; hold -41.9 ps on 21 ``core_clk`` endpoints
       (``scan_in[3]`` and ``scan_in[7]`` into lanes 0 and 1, and the weight
       bus into lane 0) and -6.3 ps on one ``lane0_clk`` scan input
   * - clock matrix, both levels
     - not run in ``make signoff`` (no crossing report, since both sign-off
       runs were refused); by hand on the lane's whole run: pass; on the
       top's release run: pass

Flat timing puts the lanes' core flops at 573.2 to 597.3 ps at SS, within
the 600 ps limit for the first time (593.8 to 613.3 ps in v6b), with the
top registers at a mean of 514.2 ps and ``lms_clk`` at 509.7 to 544.5 ps.
At FF the lanes' core flops come 79.3 ps after the top registers in the
mean, which is where the hold misses into lanes 0 and 1 come from: the
repair at global routing estimated the trunk from placement, and the
extracted trunk puts the lanes' clock later.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cal_top.toml --record --only
bench,placement,exceptions,constrained,slack,power,size,routing -D
variant=base_vt -j 8`` wrote the top's figures to ``runs/signoff.csv``, and
``signoff run signoff/cal_top.toml --release -D variant=base_vt -j 10`` ran
every check against them.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup met: +10.3 ps at SS, +222.4 ps at TT, +327.8 ps at FF; hold
       -26.4 ps at FF in both modes on 3 of 8,872 endpoints
       (``scan_in[3]`` into lane 0 -26.4 ps, ``scan_in[7]`` into lane 1
       -12.6 ps, ``u_writeback/wt_data[2]`` into lane 0 -2.9 ps), +10.4 ps
       at TT, +20.4 ps at SS
   * - electrical
     - fail: ``wire14229/A`` at 322.2 ps against 320 ps at SS, and the 37
       ``scan_out`` ports driven straight by the AND gates with
       ``scan_enable``, with no port buffer
   * - routing
     - no violation; failed only on the stale pending row
   * - LVS
     - pass; failed only on the stale pending row
   * - DRC
     - no violation in the 303 of 1,512 windows that the deck ran (191,334 markers in 19 rules that stock blocks break too, not judged); failed only on the stale pending row
   * - clocks
     - pass: clock transition 28.7 ps at the top, port skew 16.1 ps
   * - power, IR
     - 130.3 mW at TT on the bench workload (117.1 mW in the macros, an
       estimate), static drop 1.78% (limit 2.2%)
   * - others
     - pass: lock, design, bench (24 of 24), coverage (99.1% lines, 98.5% branches), mutants (29 of 30, 18 of 20 control, bench of ``3be049c``), gatesim (24 of 24), equiv, rtl, structure, crossings, macros, grid, parasitics, corners, sdc, constrained, exceptions, levels, goals, record (17 of 17 within 2%)
   * - verdict
     - ``SIGNOFF FAIL cal_top (not signed off): 25 passed; failed: routing, drc, lvs, slack, electrical``

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No ECO with new cells was built for the hold misses, the transition pin or
the port buffers, so the top is released with them. The top's sign-off ran
with the pending rows of commit ``3be049c``, whose routing, LVS and DRC rows
described v6b and were removed afterwards where the check passed.
