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
