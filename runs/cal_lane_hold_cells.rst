Lane hold cells
===============

The routed lane of the clean release build carries 3,639 hold cells. The
repair after the tree put in 3,598 delay cells (``HB4xp67``), and the repair
after global routing added 41 ``BUFx2``, because the delay cells are free only
in the tree step's session. Every one is named ``hold`` and a number, so they
were told apart by name. Each was traced in the tree and final databases back
through other hold cells and port buffers to its start, and forward to its
loads. The endpoints behind them were then timed in OpenROAD sessions of two
threads, either with the fast corner's libraries alone, as sign-off times, or
with both corners in one session, as the flow does.

Hold cells by the path they sit on:

=============================================  =====  =====  ===============
path                                           tree   final  loads (final)
=============================================  =====  =====  ===============
shift, ``QN`` to the next flop's ``SI``        3,251  3,291  3,336 ``SI``
shift and a functional load on one cell        45     45     in the above
functional, capture side to the regroup,       28     29     74 gate inputs
record FIFO and reference registers
reset, half-rate synchronizer stage 0 to 1     1      1      1 gate input
converter inputs to the capture flops          240    240    121
core-side inputs                               29     29     29
``scan_in`` to the first flop of a chain       4      4      4
total                                          3,598  3,639
=============================================  =====  =====  ===============

The converter inputs are ``adc_decision``, ``adc_reference`` and
``adc_strobe``. The core-side inputs are the ``wt_*`` bus, ``out_enable``,
``out_flush``, ``out_start``, ``rec_credit`` and ``cfg_record_enable``. Every
shift endpoint has exactly one cell, which adds 43.9 ps at FF (42.7 to
58.9 ps), and every converter input has two (86 ps). Of the 3,336 shift
endpoints, 3,041 are fed by a flop under another clock gate and 295 by one
under the same gate (3,034 and 262 in the tree database). The stitch orders
the flops of a clock by position and ignores the gates, while the design
plan (section "Modes and test") orders chains so that neighbours share a
gate, with a lock-up latch where a chain passes to another gate group.

Shift paths at FF, fast corner alone, in ps (median and range). Skew is the
capture flop's late clock arrival less the launch flop's early one, with the
5% derates of the constraints:

=================================  ====================  ====================
item                               same gate             different gates
=================================  ====================  ====================
skew, routed                       27.5 (13.9 to 33.8)   28.0 (8.9 to 40.8)
pessimism removed (CRPR)           22.1 (9.4 to 24.4)    16.5 (0.0 to 20.5)
skew left, routed                  6.2 (1.6 to 15.0)     12.4 (1.9 to 36.6)
clock to ``QN``, routed            31.2 (27.9 to 39.9)   30.5 (27.9 to 44.6)
hold slack, routed, with cells     52.8 (17.5 to 66.5)   45.9 (15.3 to 66.8)
hold slack, tree, cells removed    9.6 (1.0 to 13.6)     2.0 (-19.0 to 12.1)
=================================  ====================  ====================

With the derates removed, capture less launch is about 10 ps in both groups.
The gate itself adds little skew. A pair under two gates shares less of the
tree, so less of the 5% derate is given back, and it keeps about 6 ps more of
it.

The SDFHx1 flop (LVT, FF) needs 0.9 to 10.4 ps of hold at ``SI`` for a
falling input and -5.8 to -1.1 ps for a rising one, over the library's three
conditions, ``SI`` slews of 5 to 20 ps and clock slews of 5 to 40 ps. Timing
applied 3.4 to 6.8 ps (median 5.1). Clock to ``QN`` in the library is 26.8 to
34.3 ps at clock slews of 5 to 20 ps and loads up to 1.44 fF, and 29.2 to
48.3 ps (median 30.8) with the early derate in the tree database. A neighbour
wired straight from ``QN`` to ``SI`` therefore arrives about 31 ps after its
clock. It must cover 5 ps of library hold, 10 ps of hold uncertainty and the
skew that is left (6 ps under one gate, 12 ps under two), and it meets hold
by 9.6 or 2.0 ps (median) on its own. The flow's hold margin of 12 ps asks
for about 39 ps under two gates and 33 ps under one. Only 5 of the 3,296 shift
endpoints had that before repair, so nearly every one took a cell.

The hold cells were removed from a copy of the tree database (their loads put
back on their input nets), and the result was timed in the flow's mode with
placement parasitics. The worst shift path, from a half-rate flop to a lane
flop, and a shift path of median slack between two slice gates read::

    Startpoint: u_capture/reference[4]$_DFF_P_
    Endpoint: u_sum1/second_sum_reg[17]$_DFF_P_
      28.54  190.47 v u_capture/reference[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.87  198.48 ^ u_sum1/second_sum_reg[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      -4.26  204.23   clock reconvergence pessimism
       5.29  209.52   library hold time
     -19.01   slack (VIOLATED)

    Startpoint: u_weights/g_slice[1].stored[39]$_DFF_P_
    Endpoint: u_weights/g_slice[5].stored[39]$_DFF_P_
      29.07  199.27 v u_weights/g_slice[1].stored[39]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.42  199.22 ^ u_weights/g_slice[5].stored[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -16.83  192.39   clock reconvergence pessimism
       5.16  197.55   library hold time
       1.80   slack (MET)

Shift paths of the tree database without hold cells, flow mode, in ps:

=========================  ======  ======  ========  =========
session                    worst   median  below 0   below 12
=========================  ======  ======  ========  =========
fast corner alone          -19.01  2.32    852       3,291
both corners, fast         -19.01  2.32    852       3,291
both corners, slow         -15.51  20.66   69        375
=========================  ======  ======  ========  =========

Each shift endpoint reads the same slack at FF with one corner or two loaded.
Hold repair was then run again on copies of that database with the flow's
settings (delay cells free, buffer limit 40%):

===============================  =========  =====  =========
session and margin               endpoints  cells  hold left
===============================  =========  =====  =========
both corners, 12 ps (the flow)   3,542      3,598  +12.0 ps
both corners, 12 ps              3,534      3,590  +12.0 ps
fast corner alone, 12 ps         3,534      3,590  +12.0 ps
both corners, 5 ps               2,566      2,667  +5.0 ps
both corners, 0 ps               1,022      1,102  0.0 ps
===============================  =========  =====  =========

The suspicion that a second corner makes the flow repair hold that
one-corner timing does not see is refuted for this flow. After the tree the
flow reads the constraints in its own mode, which has no half-rate generated
clock, and there the second corner changes neither a shift slack at FF nor
the cell count. The fault itself is real. In ``func`` with both corners, the
half-rate clock takes the slow corner's delays up to its gate at FF too, and
68 shift paths into half-rate flops read -85.32 ps at worst on the routed
database, against +15.35 ps with the fast corner alone::

    fast alone   13.67  135.70 ^ u_control/u_half_gate/u_cell/GCLK (ICGx4_ASAP7_75t_L)
    both, fast   22.87  226.72 ^ u_control/u_half_gate/u_cell/GCLK (ICGx4_ASAP7_75t_L)

The cells come from the hold margin of 12 ps. It is laid on shift paths
that meet hold by 2 ps (median) without any cell, and most of them are
neighbours under different gates, which keep 12 ps of skew after CRPR
against 6 ps under one gate. Each short path takes a whole ``HB4xp67`` of
44 ps, so the routed shift paths end with 46 ps of hold slack at FF (median)
where 12 ps was the aim. The converter inputs need their two cells at any
margin (-56 ps median before repair, from the -30 ps minimum input delay),
and so do the 23 timed core-side inputs (-19 ps).

A fix has two parts. The stitch should follow the plan, with chains ordered
by gate and a lock-up latch where a chain changes group. The margin on the
shift paths should also come down, because at 12 ps even the pairs under one
gate need a cell (258 of 262). At a margin of 5 ps the repair put in 2,667
cells, and at 0 ps it put in 1,102, against 3,590. The 923 and 2,488 cells
saved are 94 and 254 um2 of the 367 um2 that the delay cells take now. With
chains ordered by gate, the pairs under one gate suggest about 7% of shift
paths below 5 ps (18 of 262), which is about 230 shift cells instead of
about 2,390. That figure is an estimate from the slack distribution, not a
run. A lower margin must still hold after routing. Between the tree and the
routed database the shift slacks of this build moved by -25 to +18 ps, and
1% of them lost more than 7.5 ps. The earlier margin of 5 ps left 3 shift
paths 4.2 ps short at FF.

``scan_shift`` was not timed, the slow corner was timed only beside the
fast one, and the repair after global routing was not run again.
The repair runs started from the tree database with its cells taken out
after detailed placement, not from the state before repair, and they found
8 endpoints fewer than the flow. On the extracted database, shift slacks at
FF differ by -4.3 to +2.6 ps between one and two corners in a session. That
difference was not seen with placement parasitics and was not explained. No
stitch by gate, lock-up latch or sign-off run was tried.
