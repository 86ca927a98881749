Top: placement with the lanes' limited models
==============================================

The lanes' limited models give each data input of the lane a transition
limit of 60 ps. The top's tree step and every stage after it read them, but
the placement reads the models without limits, because the timing-driven
placer stopped on them. This record gives the cause and a change that lets
the placement read them too. The change was taken to the tree step only and
is not in the flow.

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

Not done
--------

The tree step ran once on each placement, with the routed lane's models.
After a placement with the limited models it ended 8.1 ps short on two
endpoints (the core reset into lane 7) where run A's met, and its
hold repair put 1,363 hold buffers where run A's put 3. Global
routing, its repair, detailed routing and sign-off were not run with the
change, and neither was a placement from synthesis. The LVT buffers were
not judged for power.
