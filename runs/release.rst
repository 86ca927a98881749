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
     - 15,863, 2,246, 1,488, 82, 49, 49 (33, 33, 13, 6, 12 and 11 minutes)

The last transition repair buffers the far lanes' weight inputs to the
lanes' 60 ps input limit and gives back the setup that the repair before it
had won. In v9b, repaired twice, it cost 10.3 ps; here, in the single pass
of a clean build, 55.1 ps.

The detailed route had not ended when this record was written, so the
top's finish, threshold ECO, checks and sign-off are not in it.
