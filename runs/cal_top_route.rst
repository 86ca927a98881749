Top detailed routing
====================

First route: the tree database of the earlier flow
--------------------------------------------------

Detailed routing of the top's global route (``5_1_grt.odb``, from the tree
step before the lane views' transition limits) at eight threads. The count
of violations after each pass, with the pass's time:

====  ==========  =======
pass  violations  minutes
====  ==========  =======
0     10,884      32.6
1     1,351       42.3
2     1,090       10.5
3     168         6.0
4     125         1.9
5     114         1.9
6     105         1.6
7     98          1.2
8     84          2.9
9     84          3.1
10    84          3.1
====  ==========  =======

The run was stopped in its eleventh pass. Every one of the 84 violations
left was a Rect Only violation on M5 (75) or M4 (9) at a via of the core
trunk's nets (``core_trunk_0_clk`` to ``core_trunk_11_clk``), from the
report that the router writes every fifth pass. The trunk's rule had double
width on M4 to M7; the plan gives it double width on M6 and M7 only, and the
kit's width tables have no double width on any of these layers (M4 and M5
allow 24 nm, then 120 nm; M6 and M7 32 nm, then 160 nm). The trunk now takes
double spacing on M4 to M7 and double width on M6 and M7, and the router
stops after 20 passes.

Second route: the flow with limited views and the trunk's rule
--------------------------------------------------------------

``make top-cts`` (four threads) from the top's placed database, with the
lane views' input transition limits and the trunk's double width on M6 and
M7 only, then ``make top-grt`` and the route at 14 threads (variant v5).
The global route had no overflow and used 18.5% of its capacity. The
detailed route:

====  ==========  =======
pass  violations  minutes
====  ==========  =======
0     10,184      15.6
1     1,419       19.7
2     909         6.9
3     37          3.3
4     7           0.9
5     7           0.5
6     2           1.8
7-20  2           under 1 each
====  ==========  =======

50.7 minutes in all, 637 mm of wire and 345,190 vias. The two violations
left are metal spacing on M2 and M4 between the nets of ``u_merge/data_in``
bits 228 and 178 and the notch's outline at x = 91.15 um, where the L-shaped
die gives every layer a system-reserved obstruction. The stock final report
then stopped trying to delete those obstructions (ODB-1111), which the
top's final-report hook now leaves alone, and the GDS merge lacked the
lane's layout, which the top's configuration now names. The final report's
drop analysis read 0.36% on VDD and 0.73% on VSS.

.. image:: pictures/cal_top_route.png
