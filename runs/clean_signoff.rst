Clean sign-off runs at 8be94a3 (run D), 3f3cfbe (run F), 4399cf3 (runs H to J), 29844fe (run L), f810cd1 (run M), 27265fe (run N), 13fed8a (run O) and e72051f with d8fb528 (run P)
===================================================================================================================================================================================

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

Run I
-----

Run I built the top again in run H's clone, from its synthesis on, with
the lane's databases of run H kept (the lane's finish and sign-off ran
again and gave its figures again; its fill database has run H's
checksum). It ran in this order:

- ``make signoff`` at ``229019d`` through the top's placement and the
  lane's finish. Placement read the views without limits. An attempt at
  ``107e409`` with the placement on the limited views had stopped in global
  placement (RSZ-2008, runs/cal_top_place_limited.rst).
- The routed lane's views, written at ``229019d`` beside the placement, in
  place of ``make signoff``'s own ``top-final-views``, which would have
  written the same files after it; then the steps of ``make signoff`` in
  its order, by hand: the lane's checks, ``top-finish`` (tree, global
  route, route, finish), ``top-vt-eco``, ``top-clock-eco`` and
  ``signoff-top-checks``, at the command's thread counts.
- The threshold ECO ran again at ``de1e5cf``, whose only change reads the
  SLVT abstract for its transition pass; at ``229019d`` that pass found no
  SLVT master and swapped nothing.

The flow differs from run H's in the mode inputs' limits in the lanes'
views (test_mode 80.8 ps at SS from the routed lane, scan_enable 60 ps),
the placement on the views without limits, the lanes' hold margin of 80 ps
at the global route repair and the transition pass's SLVT swaps.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane sign-off, clocks, clock matrix, SLVT share
     - ``SIGNOFF PASS cal_lane: 26 passed`` with run H's figures; clock
       matrix pass; SLVT 0%, LVT 58.5%
   * - top sign-off (variant ``base_vt_ck``)
     - ``SIGNOFF FAIL cal_top: 26 passed; failed: slack, electrical``.
       Setup at SS -5.5 ps on one of 8,891 endpoints,
       ``u_lane7/out_data[21]`` into ``u_align/data_in[469]``; hold met at
       every corner, +9.9 ps at FF. Three pins over 320 ps at every corner,
       348.1 ps at SS at worst, ``u_align/place10560/A``,
       ``u_align/_2585_/A`` and ``place10564/A``
   * - flat timing
     - ``FAIL``: SS setup -3.6 ps on one ``core_clk`` endpoint, hold
       +36.7 ps; FF setup +280.3 ps, hold +4.4 ps; the lanes' core flops
       at up to 606.6 ps at SS against 600 ps (lanes 4, 5 and 7); the rows
       of ``top_core_clock`` open
   * - scan shift, SLVT share, size, views
     - pass; 37 chains, 42,686 flops; top SLVT 9 cells (0.0%), LVT 32.6%;
       185,972 placed cells against about 190,000; 10 files a level

Stage by stage, in the flow's mode at SS for setup and FF for hold:

=======================================  ============================
stage                                    figure
=======================================  ============================
placement, func WNS, TNS                 -224.7, -284.0 ps (run G's)
tree: core registers, lms, lane pins     571.9, 579.6, 409.5 ps (run G's)
global route, before repair              -72.2 ps setup
with the lanes' 80 ps hold margin        -89.1 ps hold
after hold repair                        +11.1 ps hold, -59.5 ps setup
after the last transition repair         -41.9 ps setup (1 round, no
                                         pin over), 623 cells added
detailed route                           13,991 violations to 0 in 7
                                         iterations, 624,852 um
routed, before the ECOs                  -202.1 ps setup, +6.4 ps hold
threshold ECO                            1,655 cells to LVT, -84.9 ps;
                                         one driver to SLVT, three pins
                                         left over 310.4 ps
clock ECO, lane pins at SS               lanes 0 to 3 460 to 412 ps,
                                         lanes 4 to 7 456 to 465 and 462
                                         to 472 ps
=======================================  ============================

The lanes' hold margin did its work: hold at the lanes' inputs is met at
FF in sign-off (+9.9 ps) and in flat timing (+4.4 ps).

Causes
~~~~~~

Setup and the lanes' core flops. The clock ECO's list was chosen on run
D's top, whose least setup slack was on the weight bus into lane 7: it
sets RVT on the four buffers that feed lanes 4 to 7 alone
(``core_trunk_8`` to ``_11``) to bring those lanes later. In this build
every one of the five worst setup paths at SS starts in lane 7 and ends in
``u_align`` or ``u_merge``, and lanes 4 to 7 came 9 to 10 ps later from the
swaps, which took their core flops to 606.6 ps. The same ECO on run I's
threshold database without the four RVT swaps put lanes 4 to 7 at 428.6 to
434.4 ps, 37 ps earlier, and moved the worst setup to the weight bus into
lane 7 (-8.7 ps in the flow's mode).

Transitions. The three pins are loads of one net, ``net10559``: a
``BUFx12f`` (SLVT after the ECO) drives eleven pins over 245 um, and the
router took 236 um of it with most of its length on M2 to M5. The
threshold swap took 4.7 ps off; the rest is the wire's resistance, which
the global routing estimate of the repair had left under its 20% margin.
This is the third net of its kind after run H's two.

Changes after run I
~~~~~~~~~~~~~~~~~~~

``7dbf2fd`` sets RVT on the two shared buffers of lanes 4 to 7
(``core_trunk_8`` and ``_9``) alone: on run I's threshold database that put
lanes 4 to 7 at 453.1 to 458.9 ps at SS, 12 ps earlier, with lane 7's
outputs into ``u_align`` at +7.1 ps and the weight bus into lane 7 at
+12.8 ps in the flow's mode, which is about 12 ps under 606.6 ps for their
core flops.

``3d8518c`` put a limit of 150 um on every signal wire at the global route
repair (``repair_design -max_wire_length``) for the transitions. From run
I's tree database, its first repair found 709 long wires and put 959
buffers on 733 nets, which took the flow's mode from -72.2 to -156.4 ps of
setup; after 220 passes the setup repair stood at -21.7 ns of TNS on 228
endpoints, against -8.3 ns before the repair, and the run was stopped
there. Run I's routed top has 543 signal nets over 150 um of wire and 75
over 200 um, and only ``net10559`` missed its limit, so wire length alone
does not pick out the nets that miss. ``4aa606d`` withdrew the limit; the
transition miss has no fix in the flow.

Run J
~~~~~

Run J took run I's threshold ECO database through the clock ECO of
``7dbf2fd`` and the top's checks of ``make signoff`` (``top-clock-eco``,
then ``signoff-top-checks``, in run I's clone at ``4aa606d``, at the
command's thread counts); nothing before the clock ECO was built again.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top sign-off (variant ``base_vt_ck``)
     - ``SIGNOFF FAIL cal_top: 27 passed; failed: electrical``. Slack
       passed, 45 of 45: setup +7.1 ps at SS (lane 7 into
       ``u_align/data_in[469]``; the weight bus into lane 7 +12.8 ps),
       hold +9.9 ps at FF; electrical failed on run I's three pins
       (348.1 ps at SS at worst)
   * - flat timing
     - ``OPEN`` at both corners: SS setup +8.9 ps, hold +36.7 ps; FF setup
       +280.3 ps, hold +4.5 ps; the lanes' core flops at 542.2 to 593.6 ps
       at SS, under 600 ps; only the rows of ``top_core_clock`` open
   * - scan shift, views
     - pass; 37 chains, 42,686 flops; 10 files a level

Lanes 4 to 7's clock pins came at 453.1 to 458.9 ps at SS, as in the trial.
The top misses sign-off on the transitions of ``net10559`` alone.

Trial K: a 30% transition margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From run I's tree database, at ``38c9953`` with ``REPAIR_SLEW_MARGIN=30``
on the command line and ten threads, the global route, route, finish and
threshold ECO ran (``make top-grt top-drt top-finish top-vt-eco``). The
last transition repair took three rounds (2, 1, then 0 pins over after the
reroute) and the repair added 982 cells against run I's 623. The route
converged with 634,502 um of wire. After the threshold ECO, the flow's
report held one pin over 310.4 ps, ``u_merge/data_in[58]/D`` at 313.7 ps,
and none over 320 ps; ``net10559`` was no longer over. Setup in the flow's
mode stood at -131.7 ps on the false reset path into
``u_align/group_good[1]`` and at -13.7 ps on ``u_lane7/out_enable``,
against -77.6 ps and no real path under -5 ps in run I at the same stage;
hold at +7.7 ps. The clock ECO and the checks were not run, so the margin
is not in the flow: it fixes the transition on this build at a cost in
setup that only a sign-off run can weigh.

Trial K then went through the clock ECO of ``38c9953`` and the top's
checks (``make top-clock-eco``, then ``signoff-top-checks``, at the
command's thread counts). The top's sign-off passed electrical (13 of 13)
and failed slack on two endpoints: ``u_align/out_enable`` into
``u_lane7/out_enable`` at -28.0 ps at SS. Flat timing read -30.2 ps there.
The clock ECO's own report put the same path at -13.7 ps before its swaps
and -28.1 ps after them: the swaps move the top's registers 11.9 ps later
and lanes 0 to 3 48 ps earlier, and the threshold ECO before them, which
timed the tree as routed, had no reason to touch the path. Its data path,
from the register's ``QN`` through an ``INVx4`` and nine buffers along the
bottom leg to lane 7, was LVT throughout, so the threshold ECO, which swaps
RVT to LVT, could do no more.

``48d1b6c`` takes the 30% margin into the flow and adds threshold swaps to
the clock ECO after its clock swaps: each path under 25 ps at SS gets its
cells one flavour faster a pass (RVT to LVT, LVT to SLVT), and a swapped
cell on a hold path under 5 ps at FF goes back (``threshold_swaps.tcl``,
``clock_eco.tcl``). On trial K's threshold database the first version
swapped 401 cells, among them the delay chains and trunk buffers that the
paths' clock halves pass through: the top's registers moved from 579.1 to
492.6 ps at SS and lanes 0 to 3 from 410.7 to 396.1 ps. Its sign-off
passed slack with a clock tree that the clock ECO had not set, and it was
not taken further. ``29844fe`` leaves out every cell that drives a clock
network and stops the stage (FLW-0904) if a clock arrival at the reported
pins moves by more than 0.5 ps. The threshold ECO, now reading the same
procedures, swapped 1,841, 4 and 0 cells in its three passes, as before.

.. list-table::
   :header-rows: 1

   * - check, trial K through the clock ECO of ``29844fe``
     - result
   * - clock ECO
     - 14 clock buffers swapped, then 118 data-path cells in two passes
       (FLW-0998), none put back by the hold floor (FLW-0999); clock
       arrivals unchanged; the flow's worst real setup path in
       ``core_clk`` +27.4 ps at SS, the false reset path into
       ``u_align/group_good[1]`` at -20.0 ps
   * - top sign-off (variant ``base_vt_ck``)
     - ``SIGNOFF FAIL cal_top: 27 passed; failed: levels``. Slack 45 of
       45, setup +28.8 ps at SS, hold +7.7 ps at FF; electrical 13 of 13;
       drc, lvs, routing, clocks, ir and the rest passed. The levels check
       failed because the trial's clone holds no sign-off run of its lane
       (run I's lane was judged in run H's clone), which ``make signoff``
       runs first
   * - flat timing
     - ``OPEN`` at both corners: SS setup +27.0 ps, hold +36.5 ps; FF
       setup +292.4 ps, hold +4.2 ps; lane core flops 537.3 to 589.9 ps
       at SS; only the rows of ``top_core_clock`` open
   * - scan shift, views, size
     - pass; 37 chains, 42,686 flops; 186,331 placed cells

The check FLW-0904 was seen to stop the stage once: with the clock filter
of ``threshold_swaps.tcl`` disabled (``drives_clock`` returning 0) on the
same database, ``make top-clock-eco CK_VARIANT=base_vt_badck`` swapped
401 cells again and stopped with ``[ERROR FLW-0904] the setup swaps moved
the clock at u_lane0/core_clk from 410.7 to 396.1 ps``.

Run L
-----

A fresh clone of commit ``29844fe``, with ``build/`` empty, ran ``make
signoff NUM_CORES=12 CHECK_CORES=3 TOP_CHECK_CORES=8 SIGNOFF_FLAGS=--record``
in one go, from 15:11 to 18:09 on the clock (2 h 58 min), and exited with status 0. Trial K's
checks and the check of FLW-0904 on a bad input ran beside it for its
first 30 minutes, and CI's ``.ci/run`` on a clean clone of the same
commit for 17 minutes. The flow differs from run H's in the top's global
route repair margin (30%), in the top's synthesis and placement reading the
views without limits (``229019d``), in the threshold ECO's SLVT step for
transitions, and in the clock ECO's list and its setup swaps.

Each stage of the top from the global route on gave the same figures as
trial K: 982 repair cells and three rounds of the last transition repair;
the threshold ECO swapped 1,841, 4 and 0 cells, and its transition pass
found one pin over 310.4 ps and none over 320 ps; the clock ECO swapped 14
clock buffers and then 118 data-path cells, none put back by the hold
floor.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane sign-off
     - ``SIGNOFF PASS cal_lane: 26 passed``; setup +133.2 ps at SS, hold
       +5.9 ps at FF; 20,219 cells, cell area 3,564.2 um2, 10.73 mW
   * - lane clocks (routed lane, ``make lane-clocks``)
     - ``lane_clk`` 277.1 to 297.3 ps at SS (skew 20.2 ps), 168.0 to
       182.3 ps at FF; ``lane_half_clk`` 279.4 to 287.8 ps at SS;
       exchanging flops within 14.7 ps at SS and 11.2 ps at FF;
       ``adc_half_clk`` +13.2 ps at SS and +0.6 ps at FF against the
       30 ps window; the lane's own ``core_clk`` 170.5 to 177.7 ps at SS
   * - top sign-off (variant ``base_vt_ck``)
     - ``SIGNOFF PASS cal_top: 28 passed`` (lock, frozen, antenna, rebuilt,
       faults and record not applicable). Slack 45 of 45: setup +28.8 ps
       at SS (lane 7 into ``u_merge/data_in[242]``; the weight bus into
       lane 7 +29.3 ps), hold +7.7 ps at FF; electrical 13 of 13; drc,
       lvs, routing, clocks, ir, levels and the rest passed; power
       129.5 mW with the lanes' own runs
   * - flat timing
     - ``OPEN`` at both corners, on the rows of ``top_core_clock`` alone:
       SS setup +27.0 ps, hold +36.5 ps; FF setup +292.4 ps, hold +4.2 ps.
       ``core_clk`` at SS: top registers mean 529.6 ps (most 545.2 ps),
       lanes' core flops 537.3 to 589.9 ps (mean 562.3 ps); ``lms_clk``
       529.3 to 560.5 ps (mean 541.0 ps). At FF: top mean 318.9 ps, lanes
       372.7 to 405.3 ps (mean 386.7 ps), ``lms_clk`` 313.5 to 346.2 ps
   * - scan shift
     - pass; 37 chains, 42,686 flops, 3,025 cycles
   * - SLVT share, size
     - lane 0 cells; top 111 cells, 0.5% (LVT 32.8%); 186,331 placed
       cells, 8 SRAMs
   * - hand-off views
     - pass; 10 files a level in ``build/views``

Run M
-----

Run M is the first layout of the RTL of ``4872d8b`` (runs/rtl_release_4872d8b.rst).
A fresh clone of commit ``f810cd1``, with ``build/`` empty, ran ``make
signoff NUM_CORES=12 CHECK_CORES=3 TOP_CHECK_CORES=8 SIGNOFF_FLAGS=--record``
from 00:31 to 03:27 on the clock (2 h 56 min) and exited with status 2. CI's
``.ci/run`` on a clean clone of the same commit ran beside it for its first
14 minutes. The flow is run L's.

The lane signed off. The top failed its slack check on one endpoint, and
flat timing on the same one: scan_in[34] into ``u_align/dout_data[463]/SI``
at FF, -0.1 ps in ``func`` and ``scan_shift``. The path runs from the port
through its port buffer ``input1083`` (a ``BUFx2``) to a register whose clock
arrives 43 ps after the port's reference register. The clock ECO's hold swap
list was empty, so no step took the path, and its hold guard only reverts
its own setup swaps. ``cec8771`` makes the clock ECO swap the input port
buffers on every hold path under its 5 ps floor at FF to the hold buffer of
their size and flavour, with the pin and access point checks of the listed
hold swaps, and put a swap back if it adds a transition violation or takes
setup below zero. In the same clone, at ``cec8771``, ``make top-clock-eco``
and the top's checks (``make -j5 -k signoff-top-checks`` with the same
thread counts and ``--record``) then ran from 03:27 to 04:02 (35 min), and exited with status 0.
The ECO swapped ``input1083`` alone, from ``BUFx2_ASAP7_75t_R`` to
``HB2xp67_ASAP7_75t_R``, and moved its worst hold in the flow's mode from
-0.41 to +4.58 ps with setup unchanged at +18.12 ps. The lane's figures
below are those of the clean run; the lane has no file that ``cec8771``
changed.

The stages of the top gave: 15 extra passes of the global route to clear
overflow, with none left (707,003 um); 1,122 repair cells, and after the
last transition repair a worst setup of -93.4 ps in the flow's mode (TNS
-0.34 ns, against -120.2 ps and -1.45 ns in run L); the threshold ECO
swapped 1,864 cells, its transition pass found no pin over 310.4 ps; the
clock ECO swapped 14 clock buffers, then 110 data-path cells, none put
back by the hold floor.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane sign-off (clean run)
     - ``SIGNOFF PASS cal_lane: 26 passed``; setup +137.4 ps at SS, hold
       +8.8 ps at FF; 20,158 cells, cell area 3,544.7 um2, 10.63 mW;
       coverage 100% of lines and branches; mutants 29 of 30 and 19 of 20
       (survivors 18 and 97)
   * - lane clocks (routed lane, ``make lane-clocks``)
     - ``lane_clk`` 276.6 to 298.3 ps at SS (spread 21.8 ps), 165.5 to
       182.8 ps at FF; ``lane_half_clk`` 288.8 to 293.1 ps at SS, up to
       178.7 ps at FF; exchanging flops within 6.2 ps at SS and 5.5 ps at
       FF; ``adc_half_clk`` +19.2 ps at SS and +6.3 ps at FF against the
       30 ps window; the lane's own ``core_clk`` 170.3 to 179.7 ps at SS,
       97.3 to 110.3 ps at FF
   * - converter inputs (``make lane-converter-timing`` on the routed
       lane)
     - hold +38.1 ps at FF (``adc_decision[87]``) and +121.7 ps at SS;
       setup +777.8 ps at SS
   * - top sign-off, clean run (variant ``base_vt_ck``)
     - ``SIGNOFF FAIL cal_top: 27 passed; failed: slack``. Setup +26.1 ps
       at SS; hold -0.1 ps at FF (the path above), +9.2 ps at SS
   * - top sign-off at ``cec8771`` (variant ``base_vt_ck``)
     - ``SIGNOFF PASS cal_top: 28 passed`` (lock, frozen, antenna, rebuilt,
       faults and record not applicable). Slack 45 of 45: setup +26.1 ps
       at SS (``scan_in[31]`` into lane 7; the weight bus into lane 7
       +26.4 ps, lane 7 into ``u_merge`` +27.9 ps), +207.4 ps at TT and
       +309.6 ps at FF; hold +7.4 ps at FF (the weight bus into lane 1),
       +19.8 ps at TT, +34.4 ps at SS; electrical 13 of 13; drc, lvs,
       routing, clocks (clock transition 32.5 ps), ir (1.75%), levels and
       the rest passed; power 128.8 mW with the lanes' own runs; coverage
       99.3% of lines and 98.7% of branches; mutants 29 of 30 and 20 of 20
       (survivor 19); clock matrix pass
   * - flat timing, clean run
     - ``FAIL`` at FF on the same endpoint (hold -0.1 ps in ``core_clk``);
       SS: setup +24.3 ps, hold +9.2 ps
   * - flat timing at ``cec8771``
     - ``OPEN`` at both corners, on the rows of ``top_core_clock`` alone:
       SS setup +24.3 ps, hold +31.8 ps; FF setup +308.8 ps, hold +7.1 ps
       (``laneN_half_clk`` hold +10.7 ps at FF). ``core_clk`` at SS: top
       registers mean 530.3 ps (most 544.7 ps), lanes' core flops 540.6 to
       596.6 ps (mean 567.6 ps); ``lms_clk`` 527.2 to 557.0 ps (mean
       538.9 ps); all-register skew 565.6 ps. At FF: top mean 319.2 ps,
       lanes 375.7 to 410.7 ps (mean 391.3 ps), ``lms_clk`` 312.1 to
       343.1 ps
   * - output register clock (``make top-output-clock``)
     - 554.4 to 578.6 ps at SS and 330.1 to 348.3 ps at FF, 513 registers
   * - scan shift
     - pass; 37 chains, 42,704 flops, 3,025 cycles (both runs)
   * - SLVT share, size
     - lane 0 cells; top 72 cells, 0.3% (LVT 32.7%); 186,127 placed
       cells, 8 SRAMs
   * - hand-off views
     - pass; 10 files a level in ``build/views``

Run N
-----

A fresh clone of commit ``27265fe``, with ``build/`` empty, ran ``make
signoff NUM_CORES=12 CHECK_CORES=3 TOP_CHECK_CORES=8 SIGNOFF_FLAGS=--record``
alone on the machine from 04:44 to 07:22 on the clock (2 h 38 min) and
exited with status 0. It builds the RTL of ``4872d8b`` with the flow of
``cec8771`` (the port buffer's hold swap in the clock ECO), and the
refactor of ``38059a5``. Both levels signed off in the one run:

.. code-block:: text

   SIGNOFF PASS cal_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cal_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   CLOCK MATRIX PASS
   SCAN SHIFT PASS: 37 chains, 42704 flops, 3025 cycles of 10 ns (build 14 s, simulation 454 s)

The run repeats run M exactly. The lane's and the top's final netlists
(``6_final.v``, variants ``base`` and ``base_vt_ck``) equal those of run M,
the top's after its clock ECO at ``cec8771``, byte for byte; their GDS
files hold the same records but for the two date records, and the top's
SPEF differs only in its ``*DATE`` line. The stages gave the same
figures: after the last transition repair of the global route, -93.35 ps
of setup and a TNS of -342.87 ps in the flow's mode; the clock ECO swapped
14 clock buffers and 110 data-path cells, and ``input1083`` from
``BUFx2_ASAP7_75t_R`` to ``HB2xp67_ASAP7_75t_R``. ``--record`` wrote
``runs/signoff.csv`` in the clone with the bytes committed from run M.
Every row of run M's table above, from the lane's sign-off to the hand-off
views, holds for run N with the figures of the lane's clean run and of the
top at ``cec8771``; the cell count's split is 18,808 buffers and 10,101
hold buffers, the port buffer now counted as a hold buffer.

After the run, in the same clone: ``make lane-converter-timing
ODB=build/cal_lane/results/asap7/cal_lane/base/6_final.odb`` gave hold
+38.1 ps at FF and +121.7 ps at SS, setup +777.8 ps at SS (run without
``ODB``, the target read the placed lane, which ``1bb9385`` mends);
``make top-output-clock VARIANT=base_vt_ck`` gave 513 output registers at
554.4 to 578.6 ps at SS and 330.1 to 348.3 ps at FF.
``make release CHECK_CORES=3 TOP_CHECK_CORES=8`` (the release bars of
both levels against the figures that run N recorded) then ran in the clone
from about 07:42 to 08:37 and exited with status 0: ``SIGNOFF PASS cal_lane: 27
passed`` (record 16 of 16) and ``SIGNOFF PASS cal_top: 29 passed`` (record
17 of 17).

Run O
-----

Run O is the first layout of the RTL of ``13fed8a``
(runs/rtl_release_13fed8a.rst). A fresh clone of commit ``13fed8a``, with
``build/`` empty, ran ``make signoff NUM_CORES=12 CHECK_CORES=3
TOP_CHECK_CORES=8 SIGNOFF_FLAGS=--record`` from 14:09 to 17:28 on the clock
(3 h 19 min) and exited with status 2. The flow is run N's. CI's
``.ci/run`` on a clean clone of ``c16605a`` ran beside it from 15:26 to
15:43 and exited with status 0.

.. code-block:: text

   SIGNOFF PASS cal_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  macros       10 of 11 items passed, 248 s
           fail lef/cal_lane: 9 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on M1 and 4 more
   SIGNOFF FAIL cal_top (not signed off): 27 passed; failed: macros; not applicable: lock, frozen, antenna, rebuilt, faults, record
   CLOCK MATRIX PASS
   SCAN SHIFT PASS: 37 chains, 42713 flops, 3025 cycles of 10 ns (build 18 s, simulation 529 s)
   flat timing FAIL: core_clk, lanes: insertion over; core_clk, u_lane4: insertion over; core_clk, u_lane5: insertion over

The new RTL adds one register to each lane and one to the top, so every
stage placed and routed anew. The top's global route needed 27 extra
passes to clear overflow (15 in run N), with none left (696,870 um against
707,003 um), and took 26 min against 15. After the last transition repair
of the global route the flow's worst setup stood at -110.4 ps, TNS
-585.95 ps (run N: -93.35 ps, -342.87 ps); the threshold ECO swapped 1,738 cells (-73.4 ps after it), and the clock ECO swapped 14 clock buffers and then 88 data-path cells, none put back by its hold floor and no port buffer, which left +6.4 ps of setup and +7.9 ps of hold in the flow's mode.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lane sign-off
     - ``SIGNOFF PASS cal_lane: 26 passed``; setup +135.6 ps at SS, hold
       +8.2 ps at FF; 20,164 cells, cell area 3,534.8 um2, 10.47 mW;
       coverage 100% of lines and branches; mutants 28 of 30 and 19 of 20
       (survivors 5, 18 and 97); IR 0.48%, clock transition 31.3 ps
   * - lane clocks (the lane's clock report of the sign-off run)
     - ``lane_clk`` 269.1 to 298.7 ps at SS (spread 29.6 ps), 162.8 to
       184.0 ps at FF (21.2 ps); ``lane_half_clk`` 272.1 to 276.4 ps at SS,
       165.2 to 168.9 ps at FF; exchanging flops within 9.1 ps at SS and
       9.6 ps at FF; ``adc_half_clk`` +18.3 ps at SS and +5.6 ps at FF
       against the 30 ps window; the lane's own ``core_clk`` 168.6 to
       177.3 ps at SS, 96.3 to 108.3 ps at FF
   * - converter inputs (``make lane-converter-timing`` on the routed
       lane, in the clone after the lane signed off)
     - hold +21.0 ps at FF (``adc_decision[64]``) and +88.1 ps at SS;
       setup +793.5 ps at SS
   * - top sign-off (variant ``base_vt_ck``)
     - ``SIGNOFF FAIL``: macros 10 of 11 (``lef/cal_lane``: 9 differences from the LEF that the layout was made with, the obstructions on LVTN, LVTP, RVTN, RVTP, M1 and 4 more); 27 passed. Slack 45 of 45 (setup +25.3 ps at SS, the weight bus into lane 7; hold +7.9 ps at FF, ``scan_in[34]`` into ``u_align``), electrical 13 of 13, clocks 22 of 22 (clock transition 39.2 ps), DRC, routing, LVS, IR (1.72%), power (127.4 mW), bench 24 of 24, coverage (99.3% of lines, 98.7% of branches), gate simulation 24 of 24, equivalence, crossings and the rest passed
   * - flat timing
     - ``FAIL`` at SS on ``core_clk, lanes`` and ``u_lane4`` and ``u_lane5`` (603.9 and 600.6 ps against 600 ps); ``OPEN`` on the rows of ``top_core_clock``. SS setup +23.3 ps, hold +20.5 ps; FF setup +335.0 ps, hold +7.9 ps. ``core_clk`` at SS: top registers mean 547.5 ps (most 563.0 ps), lanes' core flops 550.1 to 603.9 ps (mean 576.1 ps); ``lms_clk`` 542.6 to 568.5 ps (mean 554.9 ps); all-register skew 570.6 ps. At FF: top mean 333.6 ps (most 347.4 ps), lanes 383.9 to 416.1 ps (mean 398.5 ps), ``lms_clk`` 322.5 to 349.3 ps
   * - output register clock (``make top-output-clock`` in the clone with
       the script of ``b18d559``)
     - 513 registers; midway between early and late 533.2 to 555.8 ps at SS and 322.2 to 339.6 ps at FF; late, with the 5% derate, 571.3 to 595.8 ps and 344.3 to 363.2 ps
   * - scan shift
     - 37 of 37 chains, 42,713 flops
   * - SLVT share, size
     - lane 0% (LVT 58.3%); top 75 cells, 0.3% (LVT 32.1%); 186,244 placed cells (8 lanes of 20,164 and the top's 24,932, with 18,766 buffers and 10,477 hold cells; fill, decap and tap apart) and 8 SRAMs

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

Run P
-----

Run P is the second layout of the RTL of ``13fed8a``. A fresh clone of
commit ``e72051f``, with ``build/`` empty, ran ``make signoff NUM_CORES=12
CHECK_CORES=3 TOP_CHECK_CORES=8 SIGNOFF_FLAGS=--record`` from 19:16 to 21:18
on the clock and exited with status 2. The lane signed off (``SIGNOFF PASS
cal_lane: 26 passed``); the top's global route stopped with 2 overflows left
after 30 extra passes (GRT-0116), one each on M2 and M4, at x 169.9 um and y
86.6 to 91.2 um, the mouth of the channel between lanes 1 and 2. ``e72051f``
blocked M1 to M4 and the M5 pin bands over the whole lane footprint, which
took from the top's routes the two 1.08 um strips between each lane's core
and its sides, along every channel; run O, with the writer's own boxes,
cleared its overflow in pass 27 of 30. ``d8fb528`` blocks the lane's core
widened by 54 nm (1.026 to 77.598 um) instead, and lets the global route take
50 passes; abstracts written from run P's placed and routed lane databases
with it are byte for byte the same. ``d7938f9`` widens that box to the
writer's obstructions where a lane that is only globally placed (CI's)
reaches past it, which leaves the abstracts of run P's legalized and routed
lanes unchanged.

In the same clone, updated to ``d8fb528`` and with ``build/cal_top``
removed, ``make signoff`` with the same arguments ran again from 21:48.
It ran the lane's finish and GDS steps again on the routed lane database of
the first attempt, whose inputs ``d8fb528`` does not change, then the
lane's checks, and built the top anew from its synthesis. The lane was thus
not built again from an empty ``build/`` at ``d8fb528``. The top's global
route cleared its overflow in pass 27 of 50 (691,590 um of wire).

The lane signed off in both attempts (``SIGNOFF PASS cal_lane: 26
passed``), and the second's figures equal those of run O's lane: setup
+135.6 ps at SS, hold +8.2 ps at FF, 20,164 placed cells, cell area
3,534.8 um2, 10.47 mW, IR 0.48%, coverage 100% of lines and branches,
mutants 28 of 30 and 19 of 20 (survivors 5, 18 and 97).

Trials on run O's routed top for the clock ECO of ``e72051f``
(``make top-clock-eco`` with another ``CLOCK_ECO_SWAPS``, then ``make
flat-timing`` against run O's routed lane), before run P:

.. list-table::
   :header-rows: 1

   * - swaps beyond run O's list
     - lanes' core flops, SS (flat timing)
     - ``core_clk`` setup, SS
   * - ``core_trunk_10`` to SLVT
     - up to 597.0 ps (lane 4)
     - +23.4 ps
   * - ``core_trunk_8`` and ``core_trunk_11`` to RVT, ``core_trunk_10`` to SLVT
     - lanes 4 and 5 586.7 and 583.4 ps, lanes 6 and 7 up to 595.8 ps
     - +23.9 ps
   * - ``core_trunk_8`` to RVT, ``core_trunk_10`` to SLVT (the list of
       ``e72051f``)
     - 550.1 to 586.8 ps (lanes 4 to 7 at 586.8, 583.5, 584.3 and 584.7 ps)
     - +23.2 ps; hold +20.5 ps

The last left the flow's mode at +6.40 ps of setup and +7.92 ps of hold,
with 100 data-path setup swaps (run O: 88).

The second attempt's results, as its log stood at about 02:05 on the clock
(its top's sign-off was still in its DRC check, and ``make signoff`` had
not ended, when this record was written):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top's flow
     - global route clean after 27 of 50 extra passes; detailed route 0
       violations; threshold ECO 1,668 cells (-60.85 ps after it in the
       flow's mode); clock ECO 14 clock buffers and 122 data-path cells, no
       hold swap and no port buffer, +15.78 ps of setup and +7.38 ps of hold
       in the flow's mode
   * - top sign-off (variant ``base_vt_ck``)
     - ``routing`` failed, 4 of 6 items: one marker of ``Lef58EolKeepOut``
       and ``Metal_Spacing`` on M4 between ``VDD`` and ``net12454`` at
       (321.543, 89.889) um, above lane 3 (``net12454`` runs 100 um from
       ``place12460`` to ``place12459``, both ``BUFx3_ASAP7_75t_R``).
       ``macros`` passed, 11 of 11, with the abstract of ``d8fb528``. Slack
       45 of 45 (setup +25.1 ps at SS, ``u_lane7/scan_in[3]``; hold +7.6 ps
       at FF, ``u_apb/nominal_in[4]``), electrical 13 of 13, clocks 22 of
       22, LVS, IR (1.72%), power, bench 24 of 24, coverage (99.3% of lines,
       98.7% of branches), gate simulation 24 of 24, equivalence, RTL,
       crossings, SDC, constrained, exceptions, corners, parasitics, grid,
       placement, size and structure passed; ``drc`` had not ended
   * - flat timing
     - every row met but the three of ``top_core_clock`` (``OPEN``). SS:
       setup +23.2 ps, hold +26.8 ps; lanes' core flops 550.6 to 585.6 ps
       (lanes 4 to 7 at 583.0 to 585.6 ps); top registers mean 547.4 ps
       (most 562.4 ps); ``lms_clk`` 542.8 to 567.5 ps. FF: setup +289.4 ps,
       hold +7.6 ps; lanes 384.1 to 406.7 ps, top mean 333.6 ps (most
       346.4 ps), ``lms_clk`` 322.2 to 348.1 ps
   * - clock matrix, scan shift, SLVT share, size
     - ``CLOCK MATRIX PASS`` (lane); 37 of 37 chains, 42,713 flops; top 68
       SLVT cells, 0.3% (LVT 32.0%); 186,150 placed cells (8 lanes of
       20,164 and the top's 24,838, with 18,671 buffers and 10,478 hold
       cells) and 8 SRAMs

The router's own count was 0 at the end of detailed routing, so the marker
is one that sign-off's rule check reads and the router's does not, or one
that a step after the route made; which of the two was not found. A
scripted ECO that reroutes ``net12454`` on the final database, then the
top's sign-off again, is the next step.

Run P, route ECO
----------------

The routing marker of run P's second attempt is a patch of the detailed
router. ``net12454`` runs on M4 at y 89.868 um and dips to M2 under the VSS
and VDD stripes (x 321.24 to 321.55 um), back up at x 321.633 um. That via's
M4 landing stood at a corner 32 nm by 24 nm from ``net12035``'s landing,
which the router cleared with two M4 patches stretching the landing left to
x 321.543 um: 7 nm below the M4 landing of the VDD via stack and 9 nm inside
it in x. The marker is in the routed database of the base variant already
(``5_2_route``), before the threshold and clock ECOs, which swap masters
only. The router's checker (``drt::check_drc``), run on that database over a
box around the net, finds it; over the whole die it lists 548 markers, most
of them on one net at points that move with its tiling, where sign-off's
routing check reads one. Destroying the net's wires and routing the design
in detail again, with double spacing on the net, reopened the whole top: a
first pass of 19 minutes on 12 threads with 92 violations, 13 left after
five passes, when it was stopped.

``9cf7bd2`` adds ``flow/cal_top/route_eco.tcl`` (``make top-route-eco``),
run after the clock ECO: it redraws the dip on M2 at y 89.829 um, back up at
x 321.849 um, where no via on the neighbouring M2 tracks stands within a
corner's reach, from the database's own DEF, and stops if the router's
checker over the net's box grown by 2 um names the net. On run P's clock ECO
database it passed with 0 markers naming the net. Tried by hand on bad
inputs: the dip back up at x 321.669 um is rejected (``FLW-0919``, a corner
8 nm by 18 nm to ``net12921``'s M2 landing; x 321.741 um left the same
corner to ``net12135``'s), and a changed statement is rejected
(``FLW-0916``).

In run P's clone, updated to ``9cf7bd2``, the clock ECO's database was
copied to ``5_5_clock_eco.odb`` and ``make top-route-eco NUM_CORES=12``
then ``make -j5 -k signoff-top-checks NUM_CORES=12 CHECK_CORES=3
TOP_CHECK_CORES=8 SIGNOFF_FLAGS=--record`` ran from 04:05 on the clock
(run P3). This is not a build from a clean checkout: the lane and the top
up to the clock ECO are run P's second attempt's.

Run P3 ended at 05:06 with exit status 0:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - route ECO
     - ``net12454`` redrawn, 11 statements replaced by 7; the router's
       checker over the net's box grown by 2 um named it in 0 markers; the
       finish's extraction, report and GDS followed
   * - top sign-off (variant ``base_vt_ck``)
     - ``SIGNOFF PASS cal_top: 28 passed`` (lock, frozen, antenna, rebuilt,
       faults and record not applicable). Routing 5 of 5, DRC 3 of 3 (the
       deck on 303 of the die's 1,512 windows; 192,419 markers in 18 rules
       that stock blocks break too, not judged; 3,161 s), LVS 7 of 7,
       macros 11 of 11, slack 45 of 45 (setup +25.1 ps at SS, hold +7.6 ps
       at FF), electrical 13 of 13, clocks 22 of 22, IR 1.72%, power
       127.4 mW, bench 24 of 24, coverage 99.3% of lines and 98.7% of
       branches, mutants (survivors 19 and 110, as in run O), gate
       simulation 24 of 24, equivalence, RTL, crossings, SDC, constrained,
       exceptions, corners, parasitics, grid, placement, size, structure,
       levels and goals passed; ``CLOCK MATRIX PASS``
   * - flat timing
     - as run P's second attempt to 0.1 ps: every row met but the three of
       ``top_core_clock`` (``OPEN``); SS setup +23.2 ps, hold +26.8 ps,
       lanes' core flops 550.6 to 585.6 ps; FF setup +289.4 ps, hold
       +7.6 ps
   * - scan shift, SLVT share, size, views
     - 37 of 37 chains, 42,713 flops; top 68 SLVT cells, 0.3% (LVT 32.0%);
       186,150 placed cells and 8 SRAMs; hand-off views of both levels
       written
   * - after it
     - ``make top-output-clock VARIANT=base_vt_ck``: the output register's
       clock 532.6 to 554.3 ps midway at SS (594.2 ps derated), 321.8 to
       338.5 ps at FF (361.9 ps); ``make top-picture-gds`` drew
       ``runs/pictures/cal_top_routed.png``

Both levels of the RTL of ``13fed8a`` have thus passed ``signoff``: the
lane in runs O and P, the top in run P3. No one ``make signoff`` from a
clean checkout has yet passed both: run P's top was built in the clone of
its first attempt at ``d8fb528`` with the lane reused, and run P3 ran the
route ECO and the checks on it by hand.

Run Q
-----

A fresh clone of ``37c1678``, with ``build/`` empty, started ``make signoff
NUM_CORES=12 CHECK_CORES=3 TOP_CHECK_CORES=8 SIGNOFF_FLAGS=--record`` at
05:10 on the clock, with CI beside it for its first 25 minutes. As this
record was written (07:50), the lane had signed off (``SIGNOFF PASS
cal_lane: 26 passed``, ``CLOCK MATRIX PASS``, lane SLVT 0%, LVT 58.3%), and
the top was in its detailed route. The lane's ``6_final.odb`` and the top's
``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb`` and
``5_1_grt.odb`` are byte for byte those of run P (second attempt), by
``md5sum``, so the route ECO's edit, written from run P's sign-off report,
meets the same database.

Run Q ended at 10:09 with exit status 0: ``SIGNOFF PASS cal_lane: 26
passed`` and ``SIGNOFF PASS cal_top: 28 passed`` (DRC 2,744 s), ``CLOCK
MATRIX PASS`` at both levels, ``SCAN SHIFT PASS`` (37 chains, 42,713
flops), VT share passed at both levels, and flat timing met every row but
the listed ``top_core_clock`` rows. The route ECO redrew ``net12454`` with
0 markers naming it. The clock ECO's database and the top's ``6_final.odb``
are byte for byte run P3's, and the figures that its ``--record`` wrote
equal ``runs/signoff.csv`` (runs P and P3), so every figure of run P3 holds
for run Q. This is the first ``make signoff`` from a clean checkout that
signs off both levels of the RTL of ``13fed8a``.
