Release 1.0
===========

Release 1.0 of the calibrator is the release build: ``make signoff`` in a
clean checkout of commit ``3be049c``, with ``build/`` empty, and the
sign-off runs made on its databases. The design is not signed off. The lane
signs off, and the top is released from its routed database with the
misses listed below.

Databases
---------

.. list-table::
   :header-rows: 1

   * - level
     - variant
     - made by
   * - ``cal_lane``
     - ``base``
     - the lane's flow to GDS, in ``make signoff``
   * - ``cal_top``
     - ``base_vt``
     - the top's flow to GDS with the routed lane's views, then the
       threshold ECO (``make top-vt-eco``), in ``make signoff``

The run took 4 hours 56 minutes on 15 cores. Its record, with the steps'
figures and times, is ``runs/release.rst``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - run with ``--record``
     - ``--release``
   * - ``cal_lane``
     - ``SIGNOFF PASS``, 27 checks passed (whole run)
     - ``SIGNOFF PASS``, 28 checks passed
   * - ``cal_top``
     - ``SIGNOFF FAIL`` on the checks it ran (``--only`` of the figure checks): slack open, routing failed on a stale pending row
     - ``SIGNOFF FAIL``, 25 checks passed; failed: slack (hold at FF), electrical, and routing, LVS and DRC on stale pending rows alone

``make signoff`` passed ``--release --record`` to both sign-off runs, which
``signoff`` refuses in one run. The runs above were made by hand on the same
databases, at the same commit. The commits after ``3be049c`` change only
the bench, the documents, the records, the pending list and the way
``make signoff`` passes these flags.

What is not signed off
----------------------

- Top hold at FF: 3 endpoints miss by up to 26.4 ps (``scan_in[3]`` and
  ``scan_in[7]`` into lanes 0 and 1, one weight bit into lane 0), and flat
  timing misses hold at FF by up to 41.9 ps on 21 endpoints into lanes 0
  and 1 and setup at SS by 4.1 ps on 4 endpoints.
- Top electrical: one pin 2.2 ps over the 320 ps transition limit at SS,
  and the 37 ``scan_out`` ports without a port buffer after their gating.
- The top's clock targets: top registers at a mean of 514.2 ps against
  350 ps, and ``lms_clk`` at 509.7 to 544.5 ps against 420 ps. The lanes'
  core flops meet 600 ps (573.2 to 597.3 ps).
- Review case R16 (realignment offset), open by decision.

Hand-off views
--------------

``make views``, run by ``make signoff``, wrote both levels' GDS (the top
with the lanes' layout merged), LEF abstract, Liberty at SS, TT and FF,
final netlist, SPEF, and the SDC of ``func`` and ``scan_shift`` into
``build/views``, ten files a level with a manifest of each file's source
and checksum. None of them is committed. The SRAM has a typical view only,
so the top's timing models and every figure that times the SRAMs are
estimates.
