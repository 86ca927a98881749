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
