Top clock tree and global route
===============================

The stock tree builder could not serve the top. It put the eight lanes'
``core_clk`` pins on a macro tree of weak wire buffers that it added while
repairing the clock nets, reached the lane pins at 674 to 811 ps at SS, and
padded every register to the lanes' flops (their own insertion is 143 to
162 ps), so that the core registers came at 853 to 955 ps. The flops that
drive the clock gates' enables were padded with them while the gates' clock
pins stayed early, and the gating check at ``u_clocks/u_core_gate`` failed
by 619 ps. With ``-no_insertion_delay`` the lane pins spread from 782 to
1,265 ps.

The built tree (``flow/cal_top/pre_cts.tcl``, ``core_trunk.tcl``) takes the
lane pins off the gated net before the tree and drives them after it by a
balanced trunk of twelve ``BUFx16f`` along the upper strip, three repeaters
to the middle of the bottom leg and then branches of 180, 90 and 45 um, on
a double-width rule. The eighteen buffers that the builder put between the
clock port and the gates are replaced by one ``BUFx16f`` beside the port,
which also clocks the gate-enable flops, and the two root gates become the
LVT ``ICGx4``. The core and ``lms_clk`` register trees, which the builder
brings in at 305 to 331 ps and 243 to 272 ps, are padded at their roots to
the lane pins' arrival plus the lanes' own insertion read from their view
(692.6 ps): 21 and 24 delay buffers.

Arrivals after the tree, placement parasitics (``report_clocks.tcl``, one
corner at a time), in ps:

=============================  =====================  =====================
registers                      SS                     FF
=============================  =====================  =====================
core, top (2,775)              642 to 682, mean 659   about 390 to 433
``lms_clk`` (796)              627 to 686, mean 653   381 to 437, mean 406
lane ``core_clk`` pins         527 to 530             not measured
gate-enable flops              34                     21
``apb_clk`` (92)               106 to 114             70 to 78
=============================  =====================  =====================

The lane core flops then come at about 671 to 690 ps at SS, within 100 ps
of the top's registers, but the insertion is over the specification's
600 ps. The trunk's stages take 53 to 59 ps each on the estimated wires,
against the plan's 230 to 260 ps for the whole trunk, and the top registers
are padded by about 370 ps to wait for it.

After the tree the flow's two-corner repair inserted 1,184 hold buffers.
With one corner loaded, every setup group met at SS on placement
parasitics except the converter inputs, which the lane's model times
against ``lane_clk`` in one lane period (-80 ps). The constraints now give
those inputs the second lane edge, as the half-rate capture registers
behind them have (clock matrix, "Bounds").

The flow's global route after the tree has no overflow on any layer (715 mm
of wire). Its timing repair, in the two-corner session, looped for over
1,400 passes on hold at lane 0's weight pins (-36.9 ps, no change made) and
was stopped; the top now skips that repair. Detailed routing was started
from this global route at ten threads. Its first pass left 10,884
violations over 637 mm of wire (shorts and spacing, most on M2 to M4), and
the second pass had brought them to 8,567 at a fifth of the die when the
run was stopped, about 40 minutes in, for lack of time. No routed top
exists.
