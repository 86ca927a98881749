Top: ECO stage on the routed top
================================

``make top-eco VARIANT=v5 TOP_LANE_VIEWS=build/cal_top/lane_views_v4`` runs
``flow/common/eco.tcl`` at four threads on the filled database of variant v5
and writes variant ``v5_eco``. The stage repairs transitions, setup and
hold, which the top's flow leaves open after its global route, places the
new and resized cells, routes the changed nets again and finishes the result
with the flow's final report and GDS steps. Sign-off then reads it with
``-D variant=v5_eco``.

Parasitics and corners
----------------------

The stage reads the flow's extraction of the source database
(``6_final.spef``). That file equals sign-off's extraction of v5 line for
line, apart from its date and hierarchy divider: both use the platform's
extraction rules and the platform's via resistances.

The repair session loads the slow and fast corners together, as the flow's
sessions do. On v5 with that SPEF, in func mode, a session of both corners
and sessions of one corner each gave:

=======================  ==============  ================
figure                   both corners    one corner each
=======================  ==============  ================
setup, SS                -297.67 ps      -297.67 ps
hold, FF                 -134.77 ps      -134.78 ps
hold into lane 0 weights -106.78 ps      -105.21 ps
``lms_clk`` hold, FF     +3.84 ps        +4.69 ps
=======================  ==============  ================

The ``lms_clk`` registers sit behind the generated clock on the lms gate.
In the session of both corners that clock's arrival at FF is built from FF
delays (the gate's output at 65.9 ps against 67.8 ps alone), so the tool
in use does not give the fast corner the slow corner's latency. The small
differences come from the clock port's driving cell. The stage therefore
repairs hold in the same session as setup, with setup kept at the slow
corner. What made the flow's earlier hold repair loop was not found.

Repairs
-------

Figures of the session (mode ``flow``, both corners, the lanes' views with
their input transition limits). Routed nets keep the extraction, changed
nets are estimated from placement:

=====================  ==========  ==========  ================  ==========
after                  setup, SS   hold, FF    pins over slew    cells
=====================  ==========  ==========  ================  ==========
start                  -297.7 ps   -134.8 ps   335               none
transitions            -297.7 ps   -134.8 ps   11                457 buffers, 27 sized
setup                  -57.1 ps    -134.8 ps   5                 4 buffers, 172 sized
hold                   -57.1 ps    +2.7 ps     5                 7 buffers, 232 sized
=====================  ==========  ==========  ================  ==========

The resizer judges a routed net by its own estimate of the wire, which
falls short of the extraction on long nets: without a margin it repaired
165 nets and left 58 pins over the limit, with a 20% margin 11, with 40%
four, but with 1,312 buffers and setup 19 ps worse. The stage uses 20%. The
setup repair swapped 165 cells to LVT. Its three misses left in mode
``flow`` are the core reset into lanes 6 and 7. After the hold repair the
weight bus into lane 7 misses setup again by up to 56.8 ps (TNS -1.41 ns):
hold buffers on the bus, which feeds all eight lanes, most likely make the
resizer estimate the rest of each net from placement.

In all, 468 cells are new and 449 resized, 1,609 nets changed, and 883 of
them lost their wires. Four runs at four threads gave the same counts and
figures.

Routing the changes
-------------------

=========================================  ===================================
attempt                                    result
=========================================  ===================================
incremental global route, flow's derating  over 40 min in maze passes, stopped
no derating, congestion allowed            over 10 min in maze passes, stopped
no capacity limit                          728 nets, 31.2 mm, under a minute
detailed route with the flow's guides      the whole top again, stopped
detailed route, changed nets' guides only  10% of the first pass in 13.8 min, stopped
=========================================  ===================================

The global router counts the routed wires as used tracks, so the changed
nets are routed without capacity limits and the detailed router settles
congestion. The database keeps the flow's guides of every net, from which
the detailed router planned all 25,807 nets again (track assignment of
131,244 vertical wires, 12.6 GB in its first pass), so the nets that keep
their wires lose their guides before the detailed route. That cut the
guides to 55,037 and the track assignment to 13,696 vertical wires, but the
first pass still took the memory of a whole route (13.7 GB) and reached 10%
after 13.8 minutes at four threads, where the flow's whole route reached it
after 1.9 minutes at 14. The repairs and the global route took 3.5 minutes,
the router's pin access 6 minutes.

Not done
--------

The detailed route of the changes was stopped in its first pass, so there
is no ``v5_eco`` database, no final report and GDS of it, and no sign-off
run of slack, electrical or routing. The figures above are the repair
session's, with estimated parasitics on the changed nets, and are not
sign-off figures. Whether the detailed router keeps the wires of the nets
without guides, and why its pass costs as much as a whole route, was not
found. DRT-1231 was not met.
