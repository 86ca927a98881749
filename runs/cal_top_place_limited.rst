Top: placement with the lanes' limited models
==============================================

The lanes' limited models give each data input of the lane a transition
limit of 60 ps. The top's tree step and every stage after it read them, but
the placement reads the models without limits, because the timing-driven
placer stopped on them. This record gives the cause and a change that lets
the placement read them too. The change was taken through global route and
its repair, and is not in the flow.

Cause
-----

With the limited models, global placement stops in its first timing-driven
iteration, in the rebuffering that follows its ``repair_design``:

.. code-block:: text

   [WARNING RSZ-2007] buffering pin input1096/Y: wire step options empty at round 0, falling back to last valid options
   (seven times)
   [CRITICAL RSZ-2008] buffering pin input1096/Y: wire step options empty

``input1096`` is the port buffer of ``test_mode``. Its net goes to the eight
lanes' ``test_mode`` pins in a row 632 um long, 25.5 fF each in the placed
lane's model (21.2 fF in the routed lane's), and to twelve reset bypass
gates of ``u_clocks``. The same stop came from ``fully_rebuffer`` on that
pin alone, after a ``repair_design`` of the database of the pin placement.
Its debug output shows that at each lane pin, with ``load sl 60.000``, it
looks for a buffer in front of the pin and finds none (``inserting
prebuffers``, ``round 0 no of options 0``). The rebuffering chooses from
four buffers only, the pruned list's fast buffers:

.. code-block:: text

   Fast Buffer Report:
   There are 4 fast buffers
   BUFx2_ASAP7_75t_R  BUFx5_ASAP7_75t_R  BUFx3_ASAP7_75t_R  BUFx6f_ASAP7_75t_R

BUFx6f gives 56 to 67 ps at SS into 21 to 26 fF, and the rebuffering did
not take it for the 60 ps pin with either model. ``repair_design``, which
reads the whole list, met the net with BUFx16f at each pin (35 to 39 ps).
No other data input of the lane loads more than 6.4 fF.

Proposed change
---------------

The placement reads the limited models (``LANE_VIEW_SET=_limited`` for the
placement steps), and its global placement step turns the resizer's buffer
pruning off (``set_opt_config -disable_buffer_pruning true`` in
``PRE_GLOBAL_PLACE_TCL``) and on again after it, since the setting is kept
in the database. The fast list then holds six buffers, BUFx2 to
BUFx12f, all LVT, and the rebuffering puts a BUFx10 in front of each
``test_mode`` pin.

A second change was tried: a BUFx12f in front of each ``test_mode`` pin
before the placer, with its output net held from the placer by don't touch
and released after it. It also ran through, with the figures in the last
column.

Results
-------

Each placement ran from the floorplan of run A (the clean build of
``00c0e06`` in runs/cal_top_hold_eco.rst) with the placed lane's models
and three threads. Timing is the top's own at
SS with placement parasitics, in func and in the placer's mode (``flow``);
lane pins are the lanes' 1,280 data inputs against the limited models. Cells
are the top's standard cells without fill and tap cells.

==============================  =================  =================  =================
figure                          without limits     limits, no         limits, test_mode
                                (run A)            pruning            buffers
==============================  =================  =================  =================
global placement                ran                ran                ran
placed cells, buffers           20,899, 5,541      20,996, 5,638      21,372, 6,014
LVT buffers                     0                  3,979              25
func setup WNS, TNS (ps)        -257.3, -286.0     +85.3, 0           -259.7, -561.8
flow setup WNS, TNS (ps)        -31.7, -943.9      +30.6, 0           -170.4, -20,502
lane pins over 60 ps            243 (1,637.9 ps)   0 (53.4 ps)        4 (61.2 ps)
``test_mode`` pins (ps)         134.5 to 694.7     43.6 to 52.4       43.3 to 45.3
placed repair, flow WNS (ps)    +16.0              +28.5              +1.7
tree step setup repair (ps)     -165.1 to +0.3     -142.7 to -8.1     -315.2 to -37.4
cells after the tree step       23,640             23,363             23,600
==============================  =================  =================  =================

The placement's own checks passed in func and ``scan_shift``.

Tree step and global route
--------------------------

The placement without pruning then went through the top's tree step and
global route, with the flow's repair after it, as ``make top-cts`` and
``make top-grt`` run them, with the views of run D's routed lane and four
threads. Run D (Clean sign-off run at 8be94a3) made the same stages from
the placement without limits, the same as run A's, with twelve threads.
Both logs report the flow's mode only. Func figures come from the written
databases, timed again at SS and FF with the parasitics of the stage's own
session. Timed so, the global route databases gave their logs' flow figures
again within 0.3 ps.

The tree step gave the trial's figures again. The trunk and the padding
came out close to run D's, with the core registers padded to 569.0 ps
against 570.3 ps and the lms registers to 567.6 ps against 576.6 ps. The
transition repair found no pin over its limit, where run D's put 350
buffers on 221 nets. The setup repair went from -142.7 ps to -8.1 ps, where
run D's went from -165.1 ps to +0.3 ps.

The setup repair ended short on ``u_lane7/core_rst_n`` and, by its table,
on ``u_align/group_good[1]``. Both paths start at the lms reset
synchronizer, pass the test_mode bypass of ``u_lms_reset`` and then that of
``u_core_reset``, and run through the core reset's eleven BUFx12f repeaters
across the top. The first bypass passes the synchronizer only with
test_mode at 0 and the second passes its input only with test_mode at 1, so
no value of test_mode sensitizes these paths. The flow's mode leaves
test_mode free and times them, func and scan_shift do not. In the written
database the path to lane 7 misses by 3.2 ps, and in run D's it meets by
5.8 ps. The repeaters take 475 ps in the trial and 476 ps in run D, the
synchronizer and the bypass gates 180 ps and 160 ps. The written database's
worst endpoint, in func too, is ``u_engine/record[16]`` at -8.1 ps, a path
from core_clk to lms_clk through two delay cells of the hold repair.

The resizer's hold table of the tree step ends at 1,363 buffers in the
trial and at 3 in run D, but its buffer column starts again from zero
during the repair. The trial's tree database holds 1,800 delay cells and
run D's 1,826, and the placed databases none.

The global route met its capacity in both runs after 12 of its 30 extra
passes. The repair then took the trial's database to a worse setup in the
flow's mode. Its setup repair removed two of the reset repeaters and left
42 pins over their limit, 40 of them lane pins (run D's left 135, 3 of them
lane pins). The last transition repair then put three RVT buffers of 46 ps
each into the reset chain, and the path to lane 7 went from -12.1 ps to
-109.5 ps. In func the trial ends 10.2 ps better in WNS and 164 ps worse in
TNS, on 14 endpoints against 8, all of them data pins of lanes 6 and 7.

==========================================  ======================  ======================
figure                                      run D (without limits)  limits, no pruning
==========================================  ======================  ======================
tree step setup repair (ps)                 -165.1 to +0.3          -142.7 to -8.1
tree step transition buffers                350                     0
delay cells after the tree step             1,826                   1,800
tree database, func setup WNS, TNS (ps)     -0.3, -0.3              -8.1, -27.9
tree database, func hold WNS (ps)           +12.9                   +14.6
global route overflow, extra passes         0, 12                   0, 12
overflowed gcells at passes 5 and 10        10,078, 49              9,966, 33
global route wire length (um), vias         695,807, 278,822        686,368, 273,546
before repair, setup WNS, TNS (ps)          -95.2, -6,573.0         -72.1, -1,796.7
before repair, hold WNS (ps)                +8.0                    -6.8
before repair, pins over their limit        267                     75
after setup repair, setup WNS, TNS (ps)     -71.8, -127.0           -53.3, -76.5
last transition repair, buffers (nets)      47 (28)                 62 (38)
after repair, setup WNS, TNS (ps)           -71.9, -229.7           -109.5, -692.1
after repair, func setup WNS, TNS (ps)      -71.9, -229.7           -61.7, -394.1
after repair, hold WNS (ps)                 +10.9                   +6.0
after repair, pins over their limit         1                       0
cells added by the repair                   743                     560
cells after global route, LVT               24,383, 6,265           23,923, 9,848
==========================================  ======================  ======================

Timing before and after the repair is the flow's mode unless marked func,
at SS for setup and FF for hold. Pins over their limit are pins over the
limits of the Liberty and the lanes' views, as the repair reports them.

The placement without pruning is not a better start for the detailed route
than run D's. It routes with 1.4% less wire and 460 fewer cells, and the
repair starts from much less, but the repair ends with more setup endpoints
and less hold margin in both modes, and its worst path in the flow's mode
is the false reset path above.

Not done
--------

The placement with test_mode buffers was not taken past the tree step.
Detailed routing and sign-off were not run on either trial, and neither was
a placement from synthesis. No exception was written for the false reset
path, which only the flow's mode times. Scan_shift and the fast corner's
setup were not timed on these databases, and the LVT buffers were not
judged for power.

Limit on the data inputs alone (run H)
--------------------------------------

The limit was then put on the data inputs alone, the 156 inputs that the
models time, and left off ``test_mode`` and ``scan_enable``, which the
constraints hold by case analysis (``lane_views.tcl`` at ``4399cf3``).
With the placement reading those views, the clean build of ``4399cf3``
(run H, runs/clean_signoff.rst) placed the top without RSZ-2008, at three
threads:

==========================================  ======================  ======================
figure                                      run G, views without    run H, data inputs
                                            limits at placement     limited
==========================================  ======================  ======================
placed, func setup WNS, TNS (ps)            -224.7, -284.0          -220.2, -480.9
after the placed repair, func WNS (ps)      -227.3                  -222.9
global route, before repair (ps)            -72.2                   -70.9
after setup repair (ps)                     -71.8                   -24.9
after hold repair, hold (ps)                +11.1                   +13.6
after the last transition repair (ps)       -53.2                   -68.6
cells added by the repair                   579                     665
==========================================  ======================  ======================

Run G is the same flow with the placement on the views without limits
(``29c2584``), stopped by the machine's restart during its detailed
route; its figures come from its logs, which were lost with the machine.
The extra TNS of the placement is the ``u_align/group_good[1]`` reset path
at -110 ps with ideal clocks. Global route figures are the flow's mode.

That top failed sign-off, and part of the cause is this change: with no
limit at the mode inputs, no repair buffered the nets into the lanes'
``scan_enable`` and ``test_mode`` pins, which the threshold ECO's report,
holding unlimited pins to the cells' 320 ps, showed at up to 1,175 ps and
401 ps at lane 7. The lane's own sign-off takes them from a ``BUFx4``
driver, and ``test_mode`` reaches twelve cells of the lane without an
input buffer, so the top broke an assumption of the lane's sign-off that
no check at the top reads.

Mode inputs at the lane's own transition (run I)
------------------------------------------------

``lane_views.tcl`` now gives each mode input the transition that the lane's
own sign-off gives it from the constraints' driving cell at that corner,
but not less than the data inputs' 60 ps. From the placed lane's database
these were 85.8 ps for ``test_mode`` at SS and 60 ps for ``scan_enable``
at SS and for both at TT and FF. With these views the top's global
placement stopped again, in its first timing-driven iteration, as before::

   [CRITICAL RSZ-2008] buffering pin input1096/Y: wire step options empty

So the top's synthesis and placement read the views without limits again,
and the tree step and everything after it read the limited views with the
mode inputs' limits, which its transition repair meets with
``repair_design``. Buffer pruning was not turned off again, since that
trial ended worse after global route (above).
