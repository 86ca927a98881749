Lane scan chains ordered by clock gate
======================================

The diagnosis of the lane's hold cells found that 3,041 of the 3,336 routed
shift endpoints with a hold cell are fed by a flop under another clock gate,
because the stitch ordered the flops of a clock by position alone. The
stitch now has a second order, set by ``SCAN_ORDER=gate``, which follows the
design plan (section "Modes and test"). The default, ``SCAN_ORDER=position``,
is the order of the release build.

Stitch
------

With ``SCAN_ORDER=gate`` the flops of a clock are grouped by the nearest
clock gate on their clock net, or by the clock port for ungated flops. The
groups are taken by the x of their centres and each group's flops by x, and
that list is cut into the clock's chains with the same counts as before.
Within a chain the groups run down its left half and up its right half by
the y of their centres, each group in the band order that the stitch
already used, entered at the corner nearest to the last flop. The chain
count, the ports and the rule that no chain ends on a synchronizer's first
stage are unchanged.

=====================  ===================  ===================
chain                  flops, both orders   changes of group
=====================  ===================  ===================
0 (``lane_clk``)       1,479                6
1 (``lane_clk``)       1,479                3
2 (``lane_clk``)       1,480                20
3 (``core_clk``)       442                  16
=====================  ===================  ===================

The position order has 3,128 neighbours under different gates in the tree
database, the gate order 45. The lane clock has 30 groups (the lane gate
with 1,221 flops, the half-rate gate, 16 output FIFO entries, 4 record FIFO
entries and 8 weight slices) and the core clock 17 (16 staging entries and
202 ungated flops). Scan wire grows, because the slices and FIFO entries
share their regions with other groups. On the release build's first
placement the chains measured 5.8 mm from flop to flop in position order
and 13.8 mm in gate order. Routed wire still fell, with fewer hold cells.

No lock-up latch was put in. After the tree, 12 of the 45 changes of group
met hold at FF without a cell (+12.8 ps at worst, placement parasitics) and
33 took one delay cell each (+34.9 ps at worst). Routed, the worst change of
group is the lane's worst hold path at sign-off, +5.2 ps at FF from staging
entry 14 into the ungated ``u_staging/data_in[0]``. It had no cell, and it
lost 11.6 ps from the tree (+16.8 ps) to the routed database. Shift runs at
10 ns, so setup is no concern there. A lock-up latch is unlikely to save
these cells, because the path from the launching flop to the latch is
itself a hold path on one clock net, like the pairs under one gate, of which
15% took a cell. That was not built. Two project checks also follow a chain
only through scan flops, buffers, inverters and the scan-out gate, namely
``check_floorplan.py`` (run by ``make lane-place``) and ``scan_shift.py``,
so a latch in a chain would fail both until they learn it.

The hold margin was left at 12 ps. Between the tree and the routed
database, the shift slacks of pairs under one gate changed by -13.0 to
+11.9 ps in this build (1% lost more than 5.1 ps), so a lower margin is not
supported by this run alone.

Runs
----

The lane was built in variant ``hc`` on five threads, and signed off on
four with the scan shift beside it on one::

   make lane-cts VARIANT=hc NUM_CORES=5 SCAN_ORDER=gate
   make lane-route lane-finish VARIANT=hc NUM_CORES=5 SCAN_ORDER=gate
   signoff run signoff/cal_lane.toml -D variant=hc -j 4 --out build/scanorder/signoff_hc
   python3 scripts/scan_shift.py build/cal_lane/results/asap7/cal_lane/hc/6_final.v \
     --chains "lane_clk 3 core_clk 1" --jobs 1 --seconds 1800

Synthesis and floorplan were copied from a default run of the same commit,
since the stitch runs after them. Placement to the tree took 9.4 minutes,
global routing 5.9 and detailed routing 74.6 (5,643, 566, 276, 18, then 0
violations). The sign-off run took 42.6 minutes and the scan
shift 1.7.

Figures
-------

Base is the release build's lane (variant ``base``). The tree figures come
from one OpenROAD session per corner on ``4_cts.odb`` in the flow mode with
placement parasitics. The routed figures come from sign-off, and the cell
counts from the final database. Hold cells are the cells named ``hold`` and
a number. Cells leave out taps and fill.

===================================  ==============  ==============
figure                               base            gate order
===================================  ==============  ==============
hold cells after the tree            3,598           1,096
hold cells on shift paths, tree      3,310           773
hold cells, routed                   3,639           1,154
delay cells (``HB4xp67``), routed    3,598           1,096
cells after the tree                 22,669          20,160
utilization after the tree           66%             61%
setup at SS, tree                    +108.3 ps       +106.2 ps
hold at FF, tree                     +3.3 ps         +3.7 ps
``lane_clk`` insertion at SS, tree   322.9 ps        328.2 ps
``lane_clk`` spread at SS, tree      24.2 ps         31.5 ps
placed cells, routed                 22,710          20,218
utilization, routed                  65.7%           61.3%
wire length, routed                  99.5 mm         98.8 mm
setup at SS (sign-off)               +129.0 ps       +135.8 ps
hold at FF (sign-off)                +8.7 ps         +5.2 ps
lock-up latches                      0               0
sign-off verdict                     PASS            FAIL, see below
scan shift, lane alone               not run here    pass, 4 chains
===================================  ==============  ==============

The repair after the tree found 1,017 endpoints with hold violations
against 3,542 in the base build, and global routing added 58 buffers
against 41. Of the hold cells after the tree, 733 sit on shift paths between
flops under one gate, 33 at changes of group and 7 behind ``scan_in``. The
rest are the converter and core-side inputs and functional paths, as in
the base build.

Sign-off failed on two checks and passed the other 26. ``electrical``
found three pins over the 320 ps transition limit at SS in both modes, by
0.5 ps at worst (``u_out_fifo/_5241_/C`` and ``_5247_/C``, 320.5 ps). They
are loads of ``u_out_fifo/_1286_``, an ``INVx6`` output with 73 loads. The
base build's worst pin was 302.9 ps. ``record`` failed because the cell
area fell to 3,563.8 um2 against the recorded 3,822.6 um2, outside the
2% band. Setup, hold, routing, DRC, equivalence, crossings, structure and
the rest passed, and the structure check needed no new entry because no
latch was added. Hold at FF fell from +8.7 to +5.2 ps, on the change of
group above.

With the edit in place and ``SCAN_ORDER`` unset, a lane global placement
on five threads gave the same files as the committed stitch. ``cmp`` found
``3_1_place_gp_skip_io.odb`` and ``3_3_place_gp.odb`` identical, and so
were the netlists and DEF files written from them. The run was repeated
after the stitch's last comment was added, and both databases were again
identical.

Transition margin (variant ``hc2``)
-----------------------------------

The last transition repair of the lane is the ``repair_design`` of the
global route step, on global routing parasitics, with no margin. In ``hc``
it found nothing to repair. Timed in one session on ``hc``'s tree database
with the SS libraries, the ``_1286_`` net's worst load read 234.3 ps with
placement parasitics, 304.8 ps with global routing parasitics and 320.5 ps
with sign-off's extraction. Over the lane, on the 1,223 pins that the
global routing estimate put over 200 ps, sign-off read up to 7.4% more. The
cause is the wire of a long net (y from 14 to 71 um), not the inverter.

``flow/cal_lane/config.mk`` now gives that repair a 10% margin
(``GLOBAL_ROUTE_SLEW_MARGIN``), which ``pre_global_route.tcl`` sets as
``SLEW_MARGIN`` for the global route step alone, so that the placement
repair keeps no margin. Every lane built from now on carries it.

The lane was built again from ``hc``'s tree (copied into variant ``hc2``,
the same tree), with ``SCAN_ORDER=gate`` on three threads::

   make lane-route lane-finish VARIANT=hc2 NUM_CORES=3 SCAN_ORDER=gate
   signoff run signoff/cal_lane.toml -D variant=hc2 -j 3 --out build/scanorder/signoff_hc2

The global route's repair put one ``BUFx24`` on the ``_1286_`` net and
nothing else, hold repair there added 58 cells as in ``hc``, and the
detailed route converged (5,670, 567, 350, 6, 4, 4, then 0 violations,
105.8 minutes). The whole route and finish took 115.9 minutes, the sign-off
run 47.0 and the scan shift 1.2.

==================================  ==============  ==============
figure (sign-off)                   ``hc``          ``hc2``
==================================  ==============  ==============
worst transition at SS              320.5 ps        227.5 ps
setup at SS                         +135.8 ps       +133.2 ps
hold at FF                          +5.2 ps         +5.9 ps
hold cells                          1,154           1,154
cells, taps and fill apart          20,218          20,219
cell area                           3,563.8 um2     3,564.2 um2
checks passed                       26 of 28        27 of 28
scan shift, 4 chains, 4,880 flops   pass            pass
==================================  ==============  ==============

The ``hc2`` sign-off ends ``SIGNOFF FAIL`` on ``record`` alone: its cell
area is outside the 2% band around the recorded lane, which is the base
order's. That check compares a build with the recorded one, and the gate
order lane is not the recorded lane. The default lane was not built again
with the margin. Its worst pin at sign-off was 302.9 ps, so its global
route estimate may be over the new target and the margin may add a few
buffers there.

The hold margin at lower values, lock-up latches and the top with this
lane were not run.

Gate order as the default (run H)
---------------------------------

From ``29c2584`` on, ``SCAN_ORDER`` defaults to ``gate`` and the lane's
global route repair carries the 10% transition margin. The clean build of
``4399cf3`` (run H, runs/clean_signoff.rst) built this lane from the RTL at
twelve threads and gave ``hc2``'s figures again: sign-off ``SIGNOFF PASS``
(26 checks), setup +133.2 ps at SS, hold +5.9 ps at FF, 20,219 cells and
1,154 hold cells, cell area 3,564.2 um2, SLVT 0% and LVT 58.5%.
``lane_clk`` reached its registers within 297.3 ps at SS. With ``--record``
the lane's row of runs/signoff.csv takes these figures, so ``record``
compares later builds with the gate order's lane. The scan shift passed
through every chain at both levels on the routed top of that build
(37 chains, 42,686 flops).
