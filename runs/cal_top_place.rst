Top synthesis and placement
===========================

The top was synthesized with the eight lanes as hardened blocks, each read
through an abstract and timing models written from the placed lane, and
placed on the L-shaped die.

Synthesis
---------

Cells by unit of the top's own logic (``make top-synth``,
``synth_units.txt``), with LVT and RVT cells. Each lane and each SRAM counts
as one cell.

===========  ======  ===========  =========
unit         cells   sequential   um2
===========  ======  ===========  =========
u_engine     6,541   794          768.5
u_merge      4,438   1,040        615.6
u_align      2,524   1,131        442.8
u_apb        1,740   359          225.3
u_writeback  1,641   333          207.5
u_clocks     49      19           9.0
===========  ======  ===========  =========

The top's own logic comes to about 16,900 cells against the plan's 14,000.
The merge unit is the largest excess: its per-lane two-entry record buffers
(544 flops) and lane input registers were not in the plan's estimate.

Floorplan and placement
-----------------------

The die is an L. The bottom leg holds the eight lanes side by side in order,
R0, with their converter pins on the die's bottom edge, and the left leg
holds the eight SRAMs in two rows of four, mirrored in pairs so that their
pins face the engine logic between them. The output register is fixed along
the notch's inner vertical edge before the first placement, and so are the
lane bus registers in the strip above the lanes. The scan flops are stitched
into three chains on the core clock, one on the lms clock and one on the APB
clock.

====================================  =========
figure (slow corner, placement RC)    value
====================================  =========
worst setup slack                     +20.8 ps
worst hold slack                      +37.2 ps
TNS                                   0
====================================  =========

The closest bounded paths are the core reset's release into the far lanes'
``core_rst_n`` pins, 731 ps of wire and buffers to lane 7 against a bound of
965 ps. The picture shows the logic in the left leg and along the strip above
the lanes, and the notch empty.

.. image:: pictures/cal_top_place.png

Not run at this stage: clock tree, routing, and the top's flat timing with
the lanes' own paths, which the timing models leave out.
