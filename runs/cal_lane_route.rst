Lane routing and the first sign-off
===================================

Global routing of the tree database left no overflow, with M2 and M3 at 41%
of their capacity, and repaired 44 setup endpoints on the scan enable tree
and 119 hold endpoints (123 more delay cells). Detailed routing took 84
minutes on four threads and ended clean::

    [INFO DRT-0199]   Number of violations = 5689.    (first pass)
    [INFO DRT-0199]   Number of violations = 545.
    [INFO DRT-0199]   Number of violations = 261.
    [INFO DRT-0199]   Number of violations = 0.

The first whole sign-off run of that layout failed on two faults.

The gate output that carries the half-rate clock kept the port's name
``adc_half_clk`` from synthesis, while ``post_cts.tcl`` had moved the port
onto the new net of its buffer. The netlist written from the database then
joined the two, so the port had two drivers and the half-rate tree a loop::

    FAIL  structure   fail loop: (adc_half_clk_buffer, clkbuf_0_adc_half_clk)
    FAIL  equiv       fail outputs: 1 of 113 outputs differ ...: adc_half_clk
    ERROR power       the workload test=workload fails on the final netlist

``equiv``, ``rtl``, ``gatesim`` on the final netlist, ``power`` and ``ir``
failed from the same cause. ``post_cts.tcl`` now renames the gate's net
(``adc_half_clk_gated``). The routed database was renamed the same way by
hand, since only the name changes.

Three shift paths missed hold at the fast corner by up to 4.2 ps, from a
slice weight flop into a capture flop::

    fail hold/func/FF: -0.004171 ns, u_weights/g_slice[1].stored[168]$_DFF_P_/QN
         to u_capture/decision[83]$_DFF_P_/SI; 3 of 7797 endpoints miss

Global routing had repaired hold to 5 ps on its own estimate. An ECO on the
routed database was tried: the extracted layout timed at the fast corner in
one session (it gave the same -4.2 ps as sign-off) listed the 60 scan
inputs within 5 ps, and a second session put a delay cell before each of
them and routed those nets again. Done in one session, the router found
222,428 markers, because extraction had dropped the router's patches. In
two sessions the router stopped twice on a pin of an untouched net
(``DRT-1231 Pin u_rec_fifo/g_entry[0].stored[1]$_DFF_P_/SE does not have
access point``), first with the neighbours free to move and then with every
routed cell locked. With that net routed again as well it ran, but each of
its passes over the whole die took 12 to 24 minutes and left 488, then 375
markers, so it was stopped and taken out of the flow. The three paths stay
open. A hold margin of about 10 ps in the global-route repair, which costs a
new detailed route of about 85 minutes, is the next attempt.

The second whole run, on the renamed database, passes structure, equiv,
rtl, gatesim on the final netlist (apart from the bench's reset_apb run,
which fails on the synthesized netlist too), power and ir.

Figures of the routed lane (sign-off, extracted):

=============================  ===============================
item                           value
=============================  ===============================
cells (synthesis, placed)      17,708, 22,105
cell area                      3,758.7 um2 of 5,863.3 um2 (64.6%)
wire length                    98,427 um, M2 to M5
setup slack, worst             +0.131 ns
hold slack, worst              -0.0042 ns (FF, 3 endpoints)
router markers                 0
drc, lvs                       pass (14,893 stock markers)
lane_clk mean insertion        0.350 ns (SS), skew 0.074 ns
clock slew at typical          31 ps
power, static drop             10.86 mW, 0.40% (2.8 mV)
=============================  ===============================

Clock arrivals on the routed database (OpenRCX), in ps (least, mean and
most; the spread of the exchanging flops in brackets):

================================  ===================  ==================
clock                             slow corner          fast corner
================================  ===================  ==================
``lane_clk``                      340, 350, 394        191, 200, 238
``lane_half_clk``                 319, 325, 333        191, 198, 205
``core_clk`` (lane's own tree)    171, 175, 181        99, 103, 110
capture and regroup flops         319 to 357 (38)      191 to 208 (17)
``adc_half_clk`` port to capture  +12                  -1
================================  ===================  ==================

The latest lane flops are the ten in ``u_control`` (up to 394 ps), behind the
17 delay buffers that the tree builder put before the divider's enable flops
to match the deepest branch. Every other lane flop is reached by 357 ps.
