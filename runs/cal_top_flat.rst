Flat timing of the top's tree database
======================================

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
estimate of the pin arrival (528 ps). Where the 75 to 90 ps arise, in the
trunk's last stage driving the lane's real pin net instead of the view's
pin capacitance or inside the lane, was not traced. Matching the padding
at one corner also leaves it off at the other, because the delay buffers
and the trunk scale differently.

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

The fix is to pad the top's register trees to the lane flops' arrival as
flat timing measures it, at both corners, or to take the lanes off the
common padding by giving the trunk its own early start. Neither was run.
