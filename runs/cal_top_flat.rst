Flat timing of the top's tree database
======================================

Two runs of ``make flat-timing`` on the top's tree database are recorded
here. The first is superseded: the SPEF written for it estimated the top's
clock wires with the platform's own clock setting (about 51 ohm/um, 2.7
times M5's resistance), where the tree step estimates them on M4 to M7. The
second uses ``make top-cts-estimate``, which estimates as the tree step does.

Second run: the tree step's clock wire estimate
-----------------------------------------------

``make top-cts-estimate`` wrote the netlist and SPEF of ``4_cts.odb``, and
``make flat-timing`` with ``TOP_NETLIST`` and ``TOP_SPEF`` set to them ran
one corner a session, with the routed lane's netlist and extracted SPEF on
each of the eight lanes. Every net was annotated and every SPEF name
matched.

Clock arrivals at the registers (ps, least, mean and most):

=============================  =====================  =====================
registers                      SS                     FF
=============================  =====================  =====================
core, top (2,775)              34.0, 643.1, 658.0     20.6, 392.6, 404.3
core, lane flops (3,568)       653.8, 659.7, 666.2    444.9, 450.9, 459.0
``lms_clk`` (804)              629.0, 641.2, 661.5    379.7, 389.8, 405.3
``laneN_clk`` (4,309 a lane)   342.2, 352.0, 396.2    not listed
``laneN_half_clk`` (139)       322.1, 328.7, 335.6    not listed
=============================  =====================  =====================

The least top arrival is that of the ``u_clocks`` flops on the raw clock
ahead of the root gates, which the script counts into the insertion and the
hierarchy skew. The top registers' mean lies 16.6 ps before the lanes' mean
at SS and 58.3 ps before it at FF: the register trees' delay chains of small
buffers speed up more from SS to FF than the trunk's wires do. The core
insertion is over the 600 ps limit at SS.

=================  ========================  =========================
figure             SS                        FF
=================  ========================  =========================
worst setup        -145.7 ps, 49 core_clk    +235.9 ps
                   endpoints, TNS -2,397 ps
worst hold         +25.1 ps                  -8.2 ps, 485 endpoints
=================  ========================  =========================

The setup misses at SS are the weight bus from ``u_writeback`` in the left
leg to the far lanes (``wt_slice[2]`` into lane 7's staging register at
-145.7 ps, into lane 6 at -106.2 ps, ``wt_data`` into lane 7 at -82 to
-63 ps), ``u_align/out_start`` into lane 7's output FIFO at -67.6 ps, and
the scan inputs of lanes 5 to 7 in func mode (-130.1 ps, against the
nominal 100 ps kept outside). The worst weight path carries a hold buffer
that the tree step's repair put at its driver (137 ps at SS), on a net that
feeds all eight lanes, and the lane's own input hold buffer (173 ps). The
view does not see the second one's delay: the top's repeater before lane 7
(``place10748``) leaves a transition of 291 ps at the lane's pin, and the
lane's hold buffer, 7.5 um inside the pin, takes 173 ps with that input. The
lane's view gives ``wt_slice[2]`` scalar setup and hold constraints
(-5.7 ps and 33.2 ps at SS), written with the lane's input driver of the
lane's constraints, and no dependence on the transition at the pin, so the
top's own timing after the tree, which uses the view, kept these paths met.
Holding the top's nets into lane pins to the transition that the views
assume, for instance by a maximum transition on the views' input pins for
the top's repair, is the next step; it was not run. The worst hold paths at FF are the output stream's
ports (``dout_data``, -8.2 to -7.5 ps): their budget is taken from the
mean core arrival, which in a flat run includes the lanes' later flops.

Third run: a transition limit at the lanes' data inputs
-------------------------------------------------------

The lane's views were given a 60 ps ``max_transition`` on each of their 160
data inputs, and the tree step ran again from the same placed database with
those views and a ``repair_design`` before its timing repair. The repair
found 218 nets over the limits and put 343 buffers on them; the hold repair
that followed put 1,176 hold buffers, against 1,184 before. The tree and its
arrivals are those of the second run. Flat timing as in the second run:

=================  =============================  ======================
figure             SS                             FF
=================  =============================  ======================
core_clk setup     -35.4 ps, 5 endpoints, TNS     +327.3 ps
                   -47.7 ps (-145.7 before)
lane clocks setup  -78.2 ps at lane 7 (-130.1)    met
worst hold         +25.1 ps                       -8.2 ps, 485 endpoints
=================  =============================  ======================

The core misses left are the weight data into lane 7's staging register
(-35.4 to -2.5 ps) and one scan input; the lane-clock misses are the scan
inputs of lanes 6 and 7 in func mode, whose flops' scan data pin is not
selected there. ``lane_views.tcl`` now writes the limited views as a second
set, which ``make top-cts`` reads, and the flow's tree step rebuilt this
database exactly (the same checksum at four threads). The placement keeps
the views without limits: a placement with the limited views stopped in the
timing-driven placer's buffering of a scan input net (RSZ-2008).

Fourth run: the routed top
--------------------------

``make flat-timing VARIANT=v5`` on the routed top (its ``6_final.v`` and
extracted ``6_final.spef``), with the routed lane on each lane instance, one
corner a session. Every net was annotated and every SPEF name matched.

=============================  =====================  =====================
registers (ps)                 SS                     FF
=============================  =====================  =====================
core, top (2,775)              31.6, 647.2, 670.4     19.0, 397.5, 419.1
core, lanes 0 to 3 (mean)      798, 827, 816, 804     578, 604, 594, 584
core, lanes 4 to 7 (mean)      672, 670, 667, 667     469, 467, 464, 464
``lms_clk`` (804)              633.7, 650.3, 671.2    382.3, 398.0, 420.2
=============================  =====================  =====================

After routing, the trunk's left half is slow: lanes 0 to 3 come 130 to
160 ps after lanes 4 to 7 at SS. The router took the left branch's nets
down between the lanes and along M6 over them, about 60 um below the strip
(``core_trunk_5_clk`` has 43.6 fF against 24.4 fF on its mirror
``core_trunk_9_clk``, and the lane pins' nets 26 to 28 fF against 9 to
14 fF). The trunk's balance after the tree held only on estimated wires.

=================  ==============================  ===============================
figure             SS                              FF
=================  ==============================  ===============================
core_clk setup     -306.6 ps, 223 endpoints,       +130.5 ps
                   TNS -16,955 ps
core_clk hold      -27.2 ps, 1 endpoint            -159.4 ps, 585 endpoints,
                                                   TNS -19,369 ps
lane clocks setup  -174.5 ps (scan inputs, func)   met
reset removal      met                             -59.0 ps, 2 endpoints
=================  ==============================  ===============================

The worst setup paths are the weight bus into the lanes. After routing,
326 pins carry transitions over the 320 ps limit at SS, up to 591 ps
(sign-off's electrical check), since the repair after global routing is
skipped at the top. The worst hold paths at FF end in lanes 0 and 1, whose
flops now come late.

First run: the platform's clock wire estimate (superseded)
----------------------------------------------------------

``make flat-timing`` was run on the top's clock-tree database (its netlist
and placement-estimated SPEF written from ``4_cts.odb``) with the routed
lane's netlist and extracted SPEF on each of the eight lane instances, one
corner a session. Every net was annotated and every SPEF name matched. The
top is not routed, so the top's own wires are estimates.

Clock arrivals at the registers (ps, least, mean and most):

=============================  =====================  =====================
registers                      SS                     FF
=============================  =====================  =====================
core, top (u_clocks aside)     642 to 682             about 390 to 433
core, lane flops (3,568)       764, 771, 778          556, 563, 571
``lms_clk`` (804)              627, 654, 686          not listed
``laneN_clk``                  342, 352, 396          not listed
``laneN_half_clk``             322, 329, 336          not listed
=============================  =====================  =====================

The lanes' core flops come about 90 ps after the top's registers at SS and
about 140 ps after them at FF. The top's register trees were padded to the
lane pins' arrival plus the lane view's core insertion (162 ps at SS), but
the flat run puts the lane flops 236 to 250 ps after the tree step's
estimate of the pin arrival (528 ps). Matching the padding at one corner
also leaves it off at the other, because the delay buffers and the trunk
scale differently.

=================  ========================  =========================
figure             SS                        FF
=================  ========================  =========================
worst setup        -130.1 ps (3 endpoints)   +235.9 ps
core_clk setup     -87.0 ps, 117 endpoints   +247.6 ps
worst hold         +25.1 ps                  -105.0 ps, 595 endpoints
reset removal      met                       -38.8 ps, 6 endpoints
=================  ========================  =========================

The setup misses at SS are the bus hops between the lanes and the left leg
(lane 4's FIFO error flag into ``u_align/group_good[1]`` at -87.0 ps, lane
7's output data into ``u_align/data_in`` at -52 to -58 ps, the weight bus
into lane 7 at -53 ps) and scan inputs in func mode into lanes 5 to 7. The
hold misses at FF are top-to-lane paths, which launch at the top's early
registers and capture at the lanes' late flops, and the core reset's
release into the lanes' reset synchronizers.

The 75 to 90 ps arose from that estimate of the top's clock wires, as the
second run shows: this SPEF put the lane pins at about 650 ps at SS with
the 5% late derate, not 528. A probe of the same data put the lanes' flops
168 to 187 ps after their pins, against the view's 162 to 177 ps without
the derate.
