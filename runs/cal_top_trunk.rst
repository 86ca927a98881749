The top's core trunk, clock edges and scan outputs (variant v6)
==============================================================

Variant v6 rebuilds the top from its placed database (``3_place.odb`` of
base) through the tree step, global and detailed routing, with the changes
below. Each came from a miss of the routed v5.

Causes
------

The trunk's legs took 53 to 59 ps a stage at SS on the tree step's single
width estimate, of which the wire took about 25 ps. A trial on v6's first
tree database swapped the eleven trunk buffers after the root for
inverters: ``CKINVDCx20`` gave lane pins at 551 to 552 ps, ``INVx13`` 526 to
528 ps and ``CKINVDCx16`` 534 to 535 ps, against 527 to 530 ps with
``BUFx16f``. The stage count was not the cause, the wire's resistance was.

The plan's double width on M6 and M7 is an even multiple of the minimum,
which the deck forbids (16 markers of M6.W.3 and M7.W.3 in v5). The layers'
width table allows 0.032, 0.16, 0.288, 0.416 and 0.544 um.

The global router gave the trunk's left branch a detour around the crowded
strip above the lanes 0 to 3 (``core_trunk_5_clk`` ran down the channel at
x = 175 um to y = 26 um and back, ``core_trunk_6_clk`` down to y = 25 um
over lane 1), and the detailed router kept it. The right branch ran along
the lanes' pin edge.

Twelve ``u_engine/delta`` flops had 71.4 ps clock edges at TT against the
60 ps limit. They sit on two ``lms_clk`` leaves (``clknet_leaf_12`` and
``clknet_leaf_18``) that also carried two SRAM clock pins each, at 25 fF a
pin.

``scan_out[29]`` missed its nominal 100 ps output budget in func by
283.3 ps: lane 7's chain end is 700 um from the ports.

Two spacing violations were left between ``u_merge``'s nets and the notch's
outline at x = 91.15 um, in the 0.54 um margin between core and die.

Fixes
-----

- ``core_trunk.tcl``: the trunk's rule is five times the minimum width on
  M6 and M7 and double spacing on M4 to M7. From the trunk on, the tree step
  estimates clock nets on M6 and M7 at a fifth of their resistance, so that
  the top registers are padded to the wide trunk's lane arrival.
- ``trunk_guides.tcl`` (after global routing): each trunk net's guides are
  replaced by a planned path, an M6 run over the lane bodies in a row of
  gcells per trunk level (rows chosen clear of the grid's M6 straps) and M7
  drops seven gcells wide at every pin.
- ``sram_clocks.tcl``: each SRAM clock pin gets a ``BUFx12f`` of its own
  beside the pin, fed from the input of the nearest register leaf's buffer.
- ``scan_outputs.tcl`` (before the tree): every ``scan_out`` port is driven
  through an ``AND2x2`` with ``scan_enable``, so that func's case analysis
  holds the ports low, as the RTL ties them. The flow mode, which leaves
  ``scan_enable`` free, gives ``scan_out`` a hold budget only. Without that
  the tree step's setup repair looped on ``scan_out[30]`` (-335.8 ps) for
  over 1,000 passes; the first attempt was stopped.
- ``notch_band.tcl`` (before global routing): routing obstructions of
  0.27 um on M2 to M7 along the notch's edges, but for M4 on the upright
  edge, which carries the 513 output pins.

The placed database's SDC (``3_place.sdc``) was written again from the
current constraints in the flow mode, as a placement run would write it, so
that the tree step read the new scan output budget.

Tree step
---------

``make top-cts VARIANT=v6 NUM_CORES=4`` with the lane views of the routed
base lane, 4:37 min:

.. code-block:: text

   [INFO FLW-0957] trunk built: lane_pins 8 pins, arrival 529.2 530.8 532.3
   [INFO FLW-0962] lane pins at 410.7 ps with the trunk's width
   [INFO FLW-0957] legalized: lane_pins 8 pins, arrival 407.4 408.0 408.6
   [INFO FLW-0957] legalized: core 2768 pins, arrival 562.1 571.8 581.1
   [INFO FLW-0957] legalized: lms 796 pins, arrival 564.8 568.9 573.7

With the lane's core insertion of 161.9 ps the lane flops are planned at
about 570 ps, and the top registers were padded to 572.6 ps (692.6 ps in
v5). The flow mode's setup was met at the estimate (+3.9 ps); hold repair
inserted 1,294 buffers (1,176 in v5).

Global route
------------

``make top-grt VARIANT=v6 NUM_CORES=6``, 19:13 min: no overflow after 13
extra passes (v5 needed 11), 731 mm of wire (716 mm in v5). The trunk guides
were placed in gcell rows 143 down to 129 for seven levels.

Detailed route
--------------

``make top-drt VARIANT=v6 NUM_CORES=10`` ran beside the lane's rebuild and
the ECO trials on a machine loaded to 16 to 18. The first pass took 42 min
and left 10,589 violations (10,184 in v5), then 1,430, 1,024, 145, 111, 94
and 93 after passes 1 to 6. Pass 6 took 16 min on few threads, and pass 7
left 93. The run was stopped in pass 8, before it wrote a database.

Of the 124 markers of the report after pass 5, 79 were on
``core_trunk_5_clk``, the branch over lanes 0 to 2 (48 Rect Only on its
wide M6 run, shorts and spacing against signal nets), all over lane 1 at
y = 79.2 to 79.8 um:

.. code-block:: text

   violation type: Rect Only
       srcs: net:core_trunk_5_clk
       bbox = (105.0880, 79.6480) - (105.1200, 79.7120) on Layer M6
   violation type: Short
       srcs: net:net12474 net:core_trunk_5_clk

The trunk's guides had been planned after global routing, in rows that the
global router had already given to other nets: 3,214 M6 guides of 686
signal nets lay in the trunk's runs, most of them nets from the crowded
left end of the strip detoured over lane 1. The wide run had to jog around
their wires.

Rows held free (v7, global route only)
--------------------------------------

``trunk_reserve.tcl`` now blocks the trunk's rows on M6, over the span of
the nets that use them, while the global router runs, and
``trunk_guides.tcl`` opens them again before it writes the guides. The
rows are planned on the router's 0.57 um gcells, which exist only after it
has run, and the guide step stops if the router's grid differs.
``make top-grt VARIANT=v7 NUM_CORES=3`` on v6's tree database:

=========================================  ===========  ===========
global route                               v6           v7
=========================================  ===========  ===========
overflow at the end                        0            0
extra passes                               13           15
wire                                       731 mm       727 mm
M6 guides of other nets in the trunk rows  3,214 (686)  24 (15)
=========================================  ===========  ===========

v7 has not been routed in detail.

v6b: the detailed route used
----------------------------

Since a second full route with the rows held free could not be made in the
time left, variant v6b repeats v6's detailed route from the same global
route with ``DETAILED_ROUTE_END_ITERATION=5`` at 12 threads, so that a
database exists. Its passes gave the same counts as v6's (10,589, 1,430,
1,024, 145, 111 and 94) in 73.6 min, and it ended with the same 124
markers. None lies along the notch, where v5 left two. ``make top-finish``
merged the routed lane of variant r2 (``LANE_GDS``), whose abstract equals
base's and whose core clock insertion in its slow model is 162.5 ps
(161.9 ps for base).

Flat timing of v6b
------------------

``make flat-timing VARIANT=v6b`` with the r2 lane's netlist and SPEF on each
lane, every net annotated. Clock arrivals at SS (ps):

========================  ==========  ======================  =====================
registers                 v5 routed   v6b routed              limit
========================  ==========  ======================  =====================
lane core flops, 0 to 3   798 to 827  600.2 to 613.3          600
lane core flops, 4 to 7   667 to 672  593.8 to 606.3          600
top core registers        mean 647    mean 540.4, most 617.0  350
``lms_clk`` registers     634 to 671  529.5 to 570.4          420
========================  ==========  ======================  =====================

=================  =====================  =====================
figure             v5 routed              v6b routed
=================  =====================  =====================
setup, SS          -306.6 ps              -236.2 ps
hold, SS           not listed             +9.1 ps
hold, FF           -159.4 ps              -25.2 ps (524 endpoints)
=================  =====================  =====================

The eight lanes now take their core clock within 9.3 ps of each other, and
top and lane flops are 63 ps apart in the mean at SS. At FF the top
registers come at a mean of 335.7 ps and the lanes' core flops at 401.1 to
420.9 ps, 74 ps apart, and 524 ``core_clk`` endpoints miss hold by up to
25.2 ps (setup is met by 98.1 ps). Sign-off with the lanes' models sees
only seven of the top's own hold misses at FF. The lane flops still miss
600 ps by up to 13.3 ps. Their mean of 603.5 ps, less the lane's own
162.5 ps, puts the lane pins at about 441 ps, over the tree step's 408 ps.
The likely cause is the estimate, which took the wide run at a fifth of the
resistance but with the minimum width's capacitance; it was not checked
against the extraction.

Sign-off of v6b
---------------

The clock transition miss is gone (38.1 ps at the top, 71.4 ps in v5), and
so are the scan output miss and the two spacing violations at the notch.
The trunk's routing violations leave three shorts for LVS. The whole run is
recorded in the top's sign-off record.

Not checked
-----------

v7, with the rows held free, has not been routed in detail. The estimate
of the wide trunk's capacitance has not been calibrated against the
extraction.
