Lane views against flat timing
==============================

The top is timed in its flow and in sign-off with the lane's timing models,
which ``flow/cal_top/lane_views.tcl`` writes from the routed lane, one session
a corner. Flat timing of the release build (``make flat-timing``) misses hold
at FF on paths into lanes 0 and 1 that the top's timing with the models meets
or misses by less, and misses setup at SS on paths out of lanes 5 and 6 that
the top meets. This record splits the difference by cause.

What was run
------------

Sessions of OpenSTA and OpenROAD on the release build's databases, one
thread each: flat timing at FF twice and at SS once (about 12 minutes each,
with the set-up lines of ``scripts/flat_timing.tcl``), the routed top
(``base_vt``, its SPEF read for each corner, as ``flow/cal_top/vt_eco.tcl``
loads it) with the release models, and the lane alone, as
``lane_views.tcl`` loads it. The top's timing with the release models gave
sign-off's slacks within 0.4 ps (-26.0 against -26.4 ps, -12.2 against
-12.6 ps, -2.9 against -2.9 ps). A second flat run at FF gave the same
figures, and models written again with the repository's script were equal
byte for byte.

Hold at lane inputs, FF
-----------------------

Top slack with the model, flat slack and the difference (model kinder when
positive), split by cause, in ps. The sample is 13 input pins on each of
lanes 0, 1 and 7:

==================  ======  ======  =====  =======  ==========  ==========  ========
pin                 top     flat    diff   derates  clock slew  data input  data net
==================  ======  ======  =====  =======  ==========  ==========  ========
0 ``scan_in[3]``    -26.0   -41.9   15.8   7.4      7.5         -0.2        1.2
0 ``wt_data[2]``    -2.9    -20.5   17.7   8.2      8.1         0.8         0.7
0 ``scan_in[1]``    9.9     -6.3    16.2   12.5     3.8         -0.1        0.7
1 ``scan_in[3]``    -12.2   -28.0   15.7   7.4      8.2         -0.9        1.1
1 ``wt_valid``      7.2     -12.1   19.3   9.1      8.7         0.7         0.8
7 ``wt_data[2]``    355.6   343.3   12.3   7.8      7.7         -4.2        1.0
==================  ======  ======  =====  =======  ==========  ==========  ========

Over the 39 pins the model is 11.4 to 19.3 ps kinder (mean 15.8 ps):

- derates, 7.4 to 12.5 ps. ``write_timing_model`` leaves the constraints'
  5% derates out of its checks, and the top derates no check of a model.
  The ``lane_clk`` pins, behind about 170 ps of tree, lose the most.
- clock transition, 7.2 to 8.7 ps on ``core_clk`` and 3.8 ps on
  ``lane_clk``. The model is written with an ideal edge at the clock ports,
  while the trunk brings 50 to 57 ps (``core_clk``) and 19 ps (``lane_clk``)
  to the lanes at FF.
- data input transition, -4.7 to +1.2 ps, and the lane's wire behind the
  pin, 0.6 to 1.2 ps. The flop's hold table and the pessimism removal inside
  the lane add nothing.

Setup at lane outputs, SS
-------------------------

On 24 paths out of the lanes the model reads setup 13.8 to 17.9 ps kinder
than flat timing (mean 15.6 ps), for the same two causes. This is the flat
miss of -4.1 ps at SS on paths from lane 5 to ``u_align`` and ``u_merge``,
which the top's sign-off meets by +10.3 ps.

Consequence for the ECO
-----------------------

The ECO on the routed top (``flow/cal_top/eco.tcl``) repairs hold with 25 ps
of extra hold uncertainty at the lanes' clock pins and setup with a 20 ps
margin, both above the largest difference found here (19.3 and 17.9 ps).

Proposed change, not built
--------------------------

Writing the models with the trunk's transitions at the clock ports (FF:
57 ps ``core_clk``, 19 ps ``lane_clk``; SS: 63 and 38 ps) and taking every
input check again from the derated paths brought the top's timing within
-5.0 to +1.5 ps of flat at FF hold on the 39 pins (lanes 0 and 1: -0.2 to
+1.5 ps) and within -1.6 to +2.5 ps at SS setup at lane outputs. Two
weaknesses were found: hold at lane outputs becomes 4 to 10 ps kind
(clock-to-output tables come from the late path, while flat hold at lane
outputs keeps at least 96 ps), and the transitions are constants measured on
this top. The change alters the views from which the top's tree step
onwards is built, so it waits for the next rebuild of the top and is not in
the repository.

Corrected view writer
---------------------

The writer on branch ``lane-views-corrected`` (its
``flow/cal_top/lane_views.tcl``) writes models whose checks carry the
lane constraints' derates and whose checks and clock arcs are tables over
the transitions that the top brings to the lane's pins. It was measured on
the databases of run C, the routed lane and the signed top (``base_vt_ck``)
with its SPEF read for each corner, against flat timing of the same
databases. Flat timing gave the recorded FF hold of +1.0 ps and SS setup of
+6.3 ps, and the top with the present models gave sign-off's slacks (FF hold
+10.3 ps, SS setup +19.5 ps).

Writing the model with every derate at 1.0 gave the same file byte for byte,
so write_timing_model ignores them. The top, however, derates a model's arcs
like any cell's. At FF the arc from ``core_clk`` to ``out_valid`` of lane 5
reads 163.0 ps in the table and 171.2 ps in the top's path, 5% more. The
arcs are therefore written underated, and the whole difference at the lane
outputs came from the clock edge. The checks, which the top does not derate,
are taken again with the derates. Each check is found as write_timing_model
finds it, from an unclocked edge at the input, which with the derates at 1.0
gave its 619 checks within 0.0001 ps.

On the signed top the trunk brings 35 to 51 ps of ``core_clk`` to the lanes
at FF, 37 to 53 ps at TT and 42 to 60 ps at SS, different for each lane, and
19, 25 and 38 ps of ``lane_clk``. No single transition fits every lane. The
lane's own assumption, the edge of its BUFx4 driving cell, 19 to 20 ps at FF
and 37 to 40 ps at SS, left hold at the inputs of lanes 0 and 1 up to 4.3 ps
kind. A budget of 60 ps made it up to 4.5 ps pessimistic, and lane 5's
``core_clk`` pin brings 60.3 ps at SS. The model is therefore written at
clock transitions of 0 to 80 ps, and the top looks up the edge that it
computes at each pin. The clock pins carry a limit of 80 ps, which the top
must meet and which ends the tables.

The checks also depend on the data edge. At FF the hold check of
``scan_in[3]`` falls from 48.1 ps at a 10 ps edge to 33.3 ps at 60 ps. With
scalars taken behind the constraints' BUFx4, the model read hold on that pin
at -2.7 ps where flat timing has +1.0 ps. The checks are therefore tables
over the data and the clock transition, 4 by 6 points, up to the 60 ps limit
that the limited model keeps.

With a realistic clock edge, the late path's clock-to-output left hold at
the lane outputs 3.1 to 8.5 ps kind at FF (190 outputs). With the ideal edge
of the present models the two errors cancel. Each clocked output now has a
second arc from the early path, which OpenSTA keeps apart from the first by
an ``sdf_cond`` of its own. ``adc_half_clk`` keeps one arc.

Worst slack through the pin in ps, flat timing, the present models and the
corrected ones, a selection of the 108 pins compared:

==========================  =====  =======  =========
pin                         flat   present  corrected
==========================  =====  =======  =========
FF hold, 0 scan_in[3]       1.0    11.1     2.9
FF hold, 0 wt_data[2]       8.7    25.2     9.2
FF hold, 0 wt_valid         36.0   53.8     36.7
FF hold, 1 scan_in[3]       21.8   35.3     22.4
FF hold, 1 wt_valid         14.2   32.1     15.0
FF hold, 7 wt_valid         290.0  304.9    290.8
SS setup, 5 rec_data[15]    6.4    25.3     10.3
SS setup, 5 out_data[20]    8.8    24.6     9.7
SS setup, 7 out_data[22]    6.3    19.5     6.9
==========================  =====  =======  =========

Over the 60 inputs of lanes 0, 1 and 7 the present models read FF hold 10.1
to 17.9 ps kinder than flat timing and the corrected ones -0.1 to 1.9 ps.
Over the 48 lane outputs with less than 40 ps of SS setup the figures are
10.0 to 18.9 ps and -4.9 to 4.0 ps. Hold at the lane outputs stays within
-3.2 to 2.0 ps at FF (190 outputs).

The top with the corrected limited models:

======  ==================  ==================
corner  hold, ps            setup, ps
======  ==================  ==================
FF      +2.9 (was +10.3)    +320.4 (was +326.9)
TT      +21.3 (was +21.3)   +212.2 (was +221.0)
SS      +37.7 (was +37.7)   +6.9 (was +19.5)
======  ==================  ==================

FF hold ends at ``u_lane0/scan_in[3]`` and SS setup at
``u_align/data_in[470]``, and no pin exceeds its transition limit.

The models are still -0.1 to 1.9 ps kind for FF hold and 2.0 to 2.5 ps
kind for SS setup at the lane inputs. This is most likely the split of the
nets at the pins. The model hands the top a lumped pin capacitance where
flat timing sees the lane's wire: lane 5's last trunk buffer drives 27.9 fF
with the model and 25.5 fF flat. This was not proven. Writing takes 7 to 10
minutes a corner on two threads instead of 10 s. The hand-off views, the
converter inputs and the top's flow were not run with the change, which is
why it is not in the main flow, and the ECO's margins at the lane pins were
not revisited. Per-pin slacks of flat timing
come from the paths, because the pin slack property read 146.3 ps on
``u_lane1/rec_credit``, whose worst path has 104.0 ps.

Top to global route with the corrected lane views
-------------------------------------------------

The corrected view writer (the section above) was used to build the top for the first time. Run E is a
clone of ``b7cf3fe`` with that writer and run D's lane databases. It wrote
the placed lane's views for the top's placement and the routed lane's for
the tree step and global route, as ``make signoff`` does, and ran
``make top-place``, ``top-cts`` and ``top-grt`` at four threads. Run D
(Clean sign-off run at 8be94a3) is the baseline, with three threads for the
placement and twelve for the rest. Synthesis, floorplan and pin placement
came out equal to run D's.

The routed lane's views came out byte for byte equal to the measured ones.
The placed lane's views have the new tables, but their clock columns are
flat, because the placed lane's clocks are ideal. Each corner took 7.7 to
7.9 minutes from the placed lane and 12.2 to 12.5 minutes from the routed
lane on one thread.

The placement and the tree step came out close to run D's. The global
route met its capacity after 14 extra passes where run D needed 12, with
3.4% less wire and 10% fewer vias. The repair after it reached -1.5 ps of
setup in the flow's mode after its setup repair, against -71.8 ps in run D.
The last transition repair then gave back setup on the far lanes' weight
bus, as in run D, and the database ends at -52.1 ps of func setup at SS on
6 endpoints, against -71.9 ps on 8.

==========================================  ======================  ======================
figure                                      run D                   run E
==========================================  ======================  ======================
placement, func setup WNS, TNS (ps)         -257.3, -286.0          -258.3, -284.8
placed repair, flow WNS (ps)                -31.7 to +18.4          -30.3 to +0.9
tree step setup repair (ps)                 -165.1 to +0.3          -166.4 to +1.5
tree step transition buffers (nets)         350 (221)               345 (219)
tree step hold repair (ps)                  -125.6 to +12.0         -157.0 to +15.0
core, lms registers padded to (ps)          570.3, 576.6            572.1, 579.2
tree database, func SS setup, FF hold       -0.3, +12.9             +2.5, +15.0
global route extra passes, overflow         12, 0                   14, 0
overflowed gcells at passes 5 and 10        10,078, 49              9,193, 140
wire length (um), vias                      695,807, 278,822        671,799, 251,357
before repair, setup WNS, TNS (ps)          -95.2, -6,573.0         -68.6, -3,946.2
before repair, hold WNS (ps)                +8.0                    -6.9
after setup repair, setup WNS (ps)          -71.8                   -1.5
with the lanes' hold margin, hold (ps)      -13.1                   -66.1
after hold repair, hold (ps)                +10.9                   +11.0
last transition repair, buffers (nets)      47 (28)                 31 (22)
after repair, setup WNS, TNS (ps)           -71.9, -229.7           -105.3, -260.2
after repair, pins over their limit         1                       3
cells added by the repair                   743                     524
cells after global route, LVT               24,383, 6,265           24,131, 6,217
func, SS setup WNS, TNS (ps), endpoints     -71.9, -229.7, 8        -52.1, -109.5, 6
func, FF hold WNS (ps)                      +10.9                   +11.0
func, worst lane pin FF hold (ps)           +57.0                   +50.7
scan_shift, FF hold WNS (ps)                +13.6                   +15.0
==========================================  ======================  ======================

Timing in the logs is the flow's mode, setup at SS and hold over both
corners. Func and scan_shift come from the global route databases timed
again with the parasitics of the repair session and each run's own views.
Timed so, both databases gave their logs' last figures in the flow's mode
within 0.03 ps.

The flow's mode ends on ``u_align/group_good[1]`` at -105.3 ps and on the
core reset pins of lanes 6 and 7 at -20.9 and -24.5 ps. These paths run
from the lms reset synchronizer through both test_mode bypasses, which no
value of test_mode sensitizes, and func and scan_shift do not time them.
Func ends on the weight bus into lanes 6 and 7:

.. code-block:: text

   -52.06  u_lane7/wt_slice[2]  from u_writeback/wt_slice[2]
   -33.08  u_lane6/wt_slice[2]  from u_writeback/wt_slice[2]
   -22.75  u_lane7/out_flush    from u_align/out_flush
    -1.45  u_lane7/wt_data[14]  from u_writeback/wt_data[14]

The views alone move setup little at this stage. Run D's database with the
new views reads -75.5 ps of func setup instead of -71.9 ps, and 42.4 ps of FF
hold at lane 0's ``scan_in[2]`` instead of 57.0 ps, the 10 to 18 ps that the
earlier views were kind at the lanes' inputs. The lanes' ``core_clk`` pins
see 65.9 to 68.8 ps at SS in the estimate, under the views' 80 ps limit.

The last transition repair left three pins over their limit. One is
serious: ``u_align/_2608_/C`` gets 510.2 ps against 320 ps, from a BUFx3
(``u_align/place13479``) 100 um away on the path from lane 0's
``sts_fifo_error``, which was not over its limit before that repair. The
others are ``u_align/group_good[1]/D`` at 339.9 ps, on the false reset
path, and lane 4's ``rec_credit`` at 61.35 ps against 60 ps.

The global route database is a sound start for the detailed route: its
func timing is better than run D's, which was routed and then signed off
after its threshold and clock ECOs. The 510 ps transition has to be
repaired first, or checked after the route, because the threshold ECO
keeps each cell's footprint.

Not done with the corrected views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route, the ECOs, sign-off and flat timing were not run with the
corrected views. The placed database was timed only with the flow's report,
and the fast corner's setup and the slow corner's hold were not judged. The
cause of the transition at ``u_align/_2608_/C`` was not traced. The thread
counts differ from run D's, so a part of the differences may come from
them rather than from the views.

Built with the corrected views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The corrected writer is in the flow from ``29c2584`` on. The clean build
of ``4399cf3`` (run H, runs/clean_signoff.rst) routed and signed off the
top with it: sign-off read hold at FF into lane 0 at -20.5 ps and flat
timing at -21.0 ps on the same path, where the earlier views were 11 to
19 ps kinder. Run I, with the lanes' hold margin at the global route
repair raised to 80 ps, met hold at FF at +9.9 ps in sign-off and +4.4 ps
in flat timing.
