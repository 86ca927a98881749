Top congestion over the lanes
=============================

A trial global route of the placed top (``make top-grt-trial``) overflowed
by 97,118 after two passes (M2 20,702, M4 35,881, M6 33,604), over lanes 1
to 4 and into the notch, although only 818 nets cross the bottom leg beside
lane 1 and M6 over a lane has about 1,230 tracks.

The router's capacity over a lane showed the cause. Of the nine M6 tracks
in a 0.57 um gcell over a lane, six were blocked, against two in the
channels between lanes. The global router halves the capacity of the layer
just above a macro's topmost obstruction wherever that obstruction lies, and
the lane's abstract blocks M5 over the whole lane. With M5 taken out of the
abstract, M6 resources rose from 1,203,467 to 1,900,092. Neither the M6
straps (10% of M6) nor the M5 to M6 vias onto the lanes' straps changed the
over-lane capacity, and the notch is already modelled as blocked on every
layer. The router routed into the notch only once the lanes were full.

The fix keeps the lanes' M5 blocked without the router's penalty. The
abstract (``lane_views.tcl``) blocks M5 only in two 0.5 um bands along the
lane's pin edges, and the top blocks the lane bodies on M5 with routing
obstructions of its own (``lane_blockages.tcl``, after the power grid, so
that the grid's vias onto the lanes' M5 straps are still made). The upper
layers are derated by 0.1 instead of 0.25, which keeps eight of the nine M6
tracks of a gcell, since the router rounds down.

=====================================================  ===========  ============
trial global route of the placed top                   passes       overflow
=====================================================  ===========  ============
lanes' abstract blocking M5, derate 0.12 on M6, M7     2            97,118
the same                                               10           22,717
M5 bands in the abstract, lane bodies blocked (copy)   10           266
rebuilt top with the bands, derate 0.1                 10           7
=====================================================  ===========  ============

The placer's routability mode was turned off at the top for the rebuild.
It counts the notch's tiles, which have no routing resources, as
overflowed, so 45% of the tiles stayed over its target whatever it did, and
on one run it diverged while reverting its cell inflation (wire length
from 0.50 to 8.8 m). Routing with signals on M8 as well gave 7,258 after two
passes, but the specification's top routing layer is M7, so that trial was
not adopted.

Not yet run: the flow's own global route after the top's clock tree, and
detailed routing.
