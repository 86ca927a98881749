Top: clean rebuild at 00c0e06 and the hold swaps of three port buffers
=====================================================================

Runs
----

Run A. A fresh clone of commit ``00c0e06``, with ``build/`` empty, ran

.. code-block:: text

   make signoff NUM_CORES=12 CHECK_CORES=3 TOP_CHECK_CORES=8 SIGNOFF_FLAGS=--record

on 15 cores, in 2 h 29 min (started 16:12, ended 18:41, one go). The clean
clone sits outside the repository's checkout, so the sign-off's lock and
record checks were not applicable in it; ``--record`` still wrote
``runs/signoff.csv``, and the file came out equal, byte for byte, to the one
committed from the run of ``7617fb1`` (``runs/cal_top_closure.rst``).

Run C. On run A's databases, after the hold swaps below (commit
``1a6b88d``), the same clone ran ``make top-clock-eco NUM_CORES=12`` and
``make -j5 -k signoff-top-checks NUM_CORES=12 CHECK_CORES=3
TOP_CHECK_CORES=8 SIGNOFF_FLAGS=--record``. A run B, with the RVT delay
cell on every swap (commit ``ae85e0d``), was stopped after its electrical
check failed (see below).

Run A: results
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane sign-off
     - ``SIGNOFF PASS cal_lane: 26 passed``; lane built to GDS in 29 minutes
   * - top sign-off (variant ``base_vt_ck``)
     - ``SIGNOFF PASS cal_top: 28 passed``; setup +19.5 ps at SS, hold
       +1.9 ps at FF (``scan_in[3]`` into lane 0), the figures of
       ``7617fb1``
   * - clock matrix (both levels), scan shift, SLVT share, size, views
     - pass; 37 chains, 42,686 flops; 206,092 placed cells and 8 SRAMs;
       10 files a level
   * - flat timing
     - fail. FF: hold -12.0 ps on one endpoint, lane 0's
       ``u_staging/g_entry[9].stored[5]`` scan flop, from ``scan_in[3]``;
       setup +318.4 ps. SS: setup +6.3 ps, hold +13.0 ps. The clock rows
       ``core_clk, top`` (insertion), ``core_clk, all`` (skew) and
       ``lms_clk`` (insertion) fail as listed in ``signoff/pending``
       (``top_core_clock``)

The top's stages ran from 16:17 (synthesis) to 18:07: tree at 16:45,
global route at 17:09, the threshold ECO's finished database at 18:04.

The hold miss
-------------

Flat timing at FF, path into lane 0's scan flop (ps):

.. code-block:: text

   293.1  reference register u_align/data_in[406] (the port budget's clock)
   293.7  scan_in[3] (min input delay 0)
   327.9  hold14778  HB4xp67, RVT   (top)
   344.1  input1089  BUFx2, RVT     (top, port buffer beside lane 0's pin)
   380.7  u_lane0/hold2037  HB4xp67 (lane)
   394.8  u_lane0/input606  BUFx2   (lane)
   399.8  capture clock at the flop, behind the lane's entry gate
   406.9  required (10 ps uncertainty, -2.9 ps hold time)
   -12.0  slack

The lane's capture clock comes 107 ps after the port's reference register:
the lanes' core flops follow the trunk (mean 383.0 ps at FF), the top's
registers the delay chain (315.4 ps), and this flop sits behind an entry
gate. The lanes' views read the pin 14 ps kinder, which is why the top's
sign-off meets it (+1.9 ps); ``runs/cal_top_lane_views.rst`` gives the
causes.

Fixes tried in flat timing
--------------------------

Sessions of the flat timing set-up (``scripts/flat_timing.tcl`` up to its
constraints) on run A's databases, with ``replace_cell`` in the session:

.. list-table::
   :header-rows: 1

   * - change
     - FF hold, worst
     - SS setup, worst
   * - none
     - -12.0 ps
     - +6.3 ps
   * - RVT on ``core_delay_3`` to ``_11`` (9 more of the top's delay chain)
     - +0.9 ps
     - -37.0 ps
   * - ``input1089`` to ``HB2xp67`` RVT
     - +1.9 ps (lane 1's ``scan_in[7]`` path next)
     - +6.3 ps
   * - ``input1089``, ``input1093``, ``input1086`` to ``HB2xp67`` RVT
     - +6.5 ps
     - +6.3 ps
   * - ``input1089`` to ``HB2xp67`` LVT, the other two RVT
     - +1.0 ps
     - +6.3 ps
   * - ``input1089`` to ``HB2xp67`` SLVT, the other two RVT
     - -2.6 ps
     - +6.3 ps

The delay chain costs 5.5 ps of setup at SS for each 1.5 ps of hold at
FF, as the earlier record found for the trunk, so it was not used. The
three port buffers are ``BUFx2`` cells of the three ``scan_in`` paths with
the least hold at FF (``scan_in[3]`` into lane 0, ``scan_in[7]`` into lane
1 through ``wire14238``, ``scan_in[34]`` into ``u_align``). ``HB2xp67``
has the ``BUFx2``'s width and rails, and its pin shapes hold every access
point that the router used on these three cells (``A`` at 0.027/0.081,
``Y`` at 0.243/0.045 um), so the swap keeps every wire as routed.

Run B (RVT on all three) failed the top's electrical check:
``slew/func/SS: 1 pins over; worst u_lane0/scan_in[3] 0.07338 ns (at most
0.06)``, the lane's input transition limit, which its views carry. A
session with the SS views and the extraction gave 73.4 ps with RVT, 59.6
ps with LVT and 51.6 ps with SLVT at that pin, so ``input1089`` takes the
LVT cell. Its other checks that had ended passed (slack, clocks, routing,
gate simulation, scan shift; flat timing: FF hold +6.5 ps); LVS, DRC,
mutants and RTL had not ended when it was stopped.

The stage
---------

``flow/cal_top/clock_eco.tcl`` swaps the clock buffers as before and then
the cells of ``HOLD_ECO_SWAPS`` (``flow/cal_top/targets.mk``). It stops
unless both masters are buffers in the Liberty read, the new one has the
old one's size, and every access point that the router used lies on a shape
of the same pin and layer in the new master. The checks were seen to fail
on bad inputs: ``input1089:INVx3_ASAP7_75t_R`` (FLW-0961, not a buffer),
``input1089:BUFx3_ASAP7_75t_R`` (FLW-0964, another width) and
``output1405:HB2xp67_ASAP7_75t_R`` (FLW-0967, ``Y``'s access point at
0.153/0.045 um, off the delay cell's pin). Of the top's 2,297 ``BUFx2``
RVT cells, 1,144 have such an access point.

The stage's own session (flow mode, the lanes' views) reads hold at FF
+1.87 ps after the clock swaps and +10.34 ps after the hold swaps with RVT.

Run C: results
--------------

The ECO stage and the finish took 4 minutes, the top's checks 33 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top sign-off, ``--record``
     - ``SIGNOFF PASS cal_top: 28 passed`` (lock, frozen, antenna, rebuilt,
       faults and record not applicable). Setup +19.5 ps at SS, +221.0 ps
       at TT, +326.9 ps at FF (``u_lane7/out_data[22]`` into ``u_align``);
       hold +10.3 ps at FF and +21.3 ps at TT (``apb_pstrb[2]``), +37.7 ps
       at SS; ``scan_shift`` met. Transition: no pin over, worst 59.6 ps at
       ``u_lane0/scan_in[3]`` (limit 60 ps). Routing: 0 opens, shorts and
       rule violations. LVS pass. DRC pass in 303 of 1,512 windows (191,120
       markers in 19 rules that stock blocks break too, not judged). Clock
       transition 26.9 ps at TT, port skew 10.3 ps (``core_clk``, SS).
       Power 130.3 mW, static drop 1.78%. Mutants 29 of 30 and 20 of 20
       control. ``runs/signoff.csv`` changed in ``hold_slack_ns`` alone
       (0.001907 to 0.010282)
   * - flat timing
     - FF: setup +318.4 ps, hold +1.0 ps (``scan_in[3]`` into lane 0). SS:
       setup +6.3 ps, hold +28.7 ps. Every path group met at both corners;
       the report fails on the clock rows alone (``core_clk, top``
       insertion and ``lms_clk`` insertion at SS, ``core_clk, all`` skew at
       SS and FF)
   * - clock matrix, scan shift, SLVT share, size, views
     - pass; 37 chains, 42,686 flops; SLVT 8 cells (0.0%), LVT 33.3%;
       206,092 placed cells; 10 files a level

What failed or was not checked
------------------------------

- ``make signoff`` at ``1a6b88d`` has not run in one go from a clean
  checkout. Run A ran it at ``00c0e06`` and run C the changed stage and
  every check after it on run A's databases; the stages before the ECO
  are unchanged between the two commits, and run A repeated the sign-off
  figures of ``7617fb1`` exactly.
- The margins are thin: flat hold at FF +1.0 ps on ``scan_in[3]`` into
  lane 0, and 0.4 ps of transition at that pin. They are measured on the
  routed, extracted design, with 10 ps of hold uncertainty included.
- The skew between the top's registers and the lanes comes from the tree
  step's estimates and is compensated on the routed database. The lanes'
  views, which the top's sign-off reads, stay 11 to 19 ps kind at the
  lanes' inputs; flat timing is the check that sees these paths.
- Flat timing's clock rows stay failed (``top_core_clock``).
- The swap lists name instances of this build. ``make signoff`` pins its
  thread counts, and run A repeated the earlier build, but a build made
  another way can name or place these cells differently; the stage then
  stops on a missing instance or an access point off the new pin, or, for
  a same-named cell on another path, swaps a buffer that needs no delay.
  Flat timing would show any path left short.
