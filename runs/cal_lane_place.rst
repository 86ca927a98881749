Lane synthesis and placement
============================

The lane was synthesized at full size with ``WEIGHT_WIDTH`` = 15, the
accepted width nearest the planned 22,000 cells, and placed on a die derived
from the synthesized area at 54% utilization.

Synthesis
---------

An earlier synthesis that allowed SLVT cells chose them for 35.6% of the
cells (30% after placement), above the 25% limit, so the flow maps to LVT and
RVT only. Cells by unit after synthesis (``make lane-synth``,
``synth_units.txt``):

============  ======  ======================  =======
unit          cells   registers and gates     um2
============  ======  ======================  =======
u_weights     5,057   1,936                   814.7
u_out_fifo    3,427   1,155                   533.9
u_sum0 to 2   1,627   233 each                260.3
u_sum3        1,645   233                     261.5
u_reference   675     156                     89.7
u_rec_fifo    659     205                     100.0
u_staging     605     291                     100.6
u_regroup     314     84                      41.5
u_capture     310     137                     51.0
u_control     130     44                      20.6
total         17,708  4,940                   2,794.8
============  ======  ======================  =======

Floorplan and placement
-----------------------

The die is 78.624 x 78.840 um, sized from 3,150 um2 of cells with the 4,880
flops counted as scan flops. Utilization was 54.1% at the start and 53.9%
placed. The scan chains hold 1,479, 1,479 and 1,480 flops on ``lane_clk`` and
442 on ``core_clk``.

The core-clock flops did not stay near the top edge on their own (the weight
staging flops sat 11 to 54 um from the bottom), so all 462 core-clock
registers and gates are fenced into a 5.4 um band along the top edge. Column
fences for the four sum units were tried and dropped: placed wire length
rose from 68.7 to 71.8 mm, worst slack fell from about 207 to 174 ps, and
detailed placement failed on two cells.

========================================  ==========
figure (slow corner, placement RC)        value
========================================  ==========
worst setup slack                         +202 ps
worst hold slack                          +16.8 ps
TNS                                       0
global route usage                        22.5%, no overflow
========================================  ==========

The worst lane-clock path runs from ``u_regroup/group_phase`` to a sum
unit's first carry-save register in 653 ps through 11 cells, 389 ps of it in
the buffer tree of the phase select, which drives about 960 multiplexers.
The worst core-clock path ends at the ``rec_data`` port with 168 ps against a
370 ps budget.

Checks on the placed database: ``check_placed.tcl`` (constraints, macros,
supplies) and ``check_floorplan.py`` pass in both modes, and
``signoff run --early`` passes lock, placement taps, sdc, constrained and
exceptions. Crossings and structure pass on the same database.

.. image:: pictures/cal_lane_place.png
