Top: ECO stage on the routed top
================================

``make top-eco VARIANT=base_vt`` runs ``flow/cal_top/eco.tcl`` at eight
threads (``ECO_CORES``, ``make top-eco-repair``), then
``flow/cal_top/eco_guides.tcl`` and ``flow/cal_top/eco_route.tcl``, the
detailed route at twelve threads (``ECO_ROUTE_CORES``, ``make
top-eco-route``), on the routed and filled top after its threshold ECO, and
finishes the result as variant ``base_vt_eco`` with the flow's final report
and GDS steps. The guides step was added after the first route below. The
source here is the release build's ``base_vt``
(commit ``3be049c``, ``runs/release.rst``).

Repairs
-------

The session loads the slow and fast corners with the source's extraction
read for each corner, the lanes' limited models and the flow mode of the
constraints. Routed nets keep their extraction, and changed nets are
estimated from placement.

- Port buffers: each of the 37 ``scan_out`` ports, driven straight by the
  AND gate with ``scan_enable`` that ``scan_outputs.tcl`` puts after each
  chain, gets a ``BUFx2`` beside its port.
- Transitions: ``repair_design`` with a 10% margin (19 nets, 17 buffers).
- Setup: ``repair_timing`` with a 20 ps margin, sizing and buffering only
  (2 buffers, 28 cells resized, 16 of them to LVT). The margin covers the
  lanes' models, which read paths out of the lanes 14 to 18 ps kinder than
  flat timing (``runs/cal_top_lane_views.rst``).
- Hold: the lanes' clock pins carry 25 ps more hold uncertainty in the
  session, for the models read hold at the lanes' inputs 11 to 19 ps kinder
  than flat timing, and ``repair_timing -hold`` meets a 5 ps margin with
  the delay cells free (35 cells on 31 endpoints, all into lanes 0 and 1).

=====================================  ==========  ==========
session figure, flow mode              setup, SS   hold, FF
=====================================  ==========  ==========
start                                  -29.3 ps    -26.0 ps
after transitions                      -29.3 ps    -26.0 ps
after setup repair                     +21.0 ps    -26.0 ps
with the lanes' hold uncertainty       +21.0 ps    -51.0 ps
after hold repair                      +16.4 ps    +5.7 ps
after hold repair, constraints alone   +16.4 ps    +7.6 ps
=====================================  ==========  ==========

In all 91 cells are new and 27 resized, 238 nets changed and 145 of them
lost their wires. Detailed placement moved only new and resized cells
(5.5 um at most), and the incremental global route routed 87 nets, 1.9 mm.

First detailed route, eight threads
-----------------------------------

=========================================  =====================================
attempt                                    result
=========================================  =====================================
guides of unchanged nets cleared           pass 0 4,012 violations (32 min), pass 1 256 (31 min), 40 after pass 5; the stubborn-tile pass took over 15 min and 28 GB; stopped
every net's guides kept                    pass 0 1,990 (about 33 min), pass 1 137, 3 after pass 7, 12 after pass 20 (1 h 47 min in all)
round 1, the trunk net routed again       pass 0 565, pass 1 105, then 69, 25, 10, 4, 4 and 0 after pass 7 (1 h 30 min)
=========================================  =====================================

With the guides of the unchanged nets cleared, the router ripped up
unchanged nets beside the changes, clock nets among them, and could not
route them again without guides. With every guide kept, its first pass
still went over the whole top and left 1,990 violations, which the later
passes took down to 3. The violations left after twenty passes were
"Rect Only" markers on the M6 segment of one core trunk net,
``core_trunk_5_clk``, which the flow's own route had left clean. The
stage's second script therefore destroys the wires of the signal nets in
the router's report and routes again in their guides, which for the trunk
are its planned ones.

The detailed route of the stage ran in two sessions here: the router's
twenty passes from ``5_3_eco_grt.odb`` in a session of their own, with the
arguments of ``eco_route.tcl``, and the rest of ``eco_route.tcl`` from its
result. The committed script runs both in one session.

Results of the first route
--------------------------

The routed top of the first route is not usable. The incremental global
route routes only nets that the router had routed before: of the 238
changed nets it routed 87, and 54 nets that the repairs made, between cells
that legalization did not move, kept neither wire nor guide. The detailed
router skips a net without guides and reports no violation for it, so they
were open: the inputs of 17 of the 37 port buffers, and nets of hold, wire
and setup buffers. Moving their cells by one unit and back, or
disconnecting and connecting their pins, in a later session did not make
the incremental router take them (``rerouting 0 nets``).

``make signoff-top-checks`` with that variant showed sign-off's
``parasitics`` check failing on all three corners (no parasitics for 255
drivers), and ``lvs``, ``slack`` and ``electrical`` failing as well. The
scan shift passed (37 chains, 42,686 flops), the threshold share passed
(top LVT 32.5%, SLVT 0%), and the size count gave 206,171 placed cells.
None of it was recorded as a sign-off figure.

Second route
------------

``flow/cal_top/eco_guides.tcl`` now runs between the repair session and the
detailed route (``make top-eco-route``). Each multi-pin net with neither
wire nor guide gets the guides that the global router gives a net in one
row of cells: its pin layer at each pin's cells, and every layer from M2 to
the highest pin layer, at least M5, over the cells that cover its pins. It
stops if a net is left bare. On the same repair database it guided all 54
nets. The detailed route ran at twelve threads (``ECO_ROUTE_CORES``,
pinned) from that database, with two rounds:

=========================  ==========================================================
step                       result
=========================  ==========================================================
twenty passes              2,358 (20.7 min), 256, 196, 88, 5, then 3 for seven passes, 20, then 12 Rect Only markers on ``core_trunk_5_clk`` M6
round 1, that net again    550, 90, 54, 26, 19, then 12 on the same net for fifteen passes
round 2, that net again    521, 103, 73, then 12 on the same net
=========================  ==========================================================

The whole route took 3 hours (22:44 to 01:48 on the clock). The markers
sat where the first route at eight threads had left them, and that route's
round had cleared them.

A third step, ``eco_restore.tcl``, then copied the net's wire back from the
source database, on the reasoning that the trunk's rows were free of
other nets. That was wrong, as the sign-off run below shows, and the step
was taken out of the flow again.

Sign-off of the second route
----------------------------

``make -j5 -k signoff-top-checks TOP_CHECK_CORES=9 SIGNED_TOP=base_vt_eco``
ran on the release build with this variant (sign-off at ``-j 9``, 57
minutes, DRC the longest at 3,433 s). Sign-off ended ``SIGNOFF FAIL``: 24
checks passed, routing, DRC and LVS failed, and slack and electrical
failed on items that the pending rows of the release build's top cover.
Its ``--record`` row was not kept, since the variant is not the signed
top.

=================  ==========================================================
check              result
=================  ==========================================================
parasitics         pass, every net annotated at all three corners
slack              hold met at every corner in both modes; setup -21.8 ps at SS on 2 of 8,891 endpoints, ``u_writeback/wt_slice[2]`` into lane 7
electrical         port buffers in place; one pin over 320 ps, ``rebuffer16684/A`` at 348.5 ps at SS
routing            83 violations, every one between a core trunk net and a signal net on M6 or M7: 56 with ``core_trunk_5_clk`` (23 shorts among them), 27 with trunk nets 0, 1, 2 and 10 (spacing and end of line)
lvs                one short, ``core_trunk_5_clk`` with three signal nets
drc                8 markers (M7.AUX.3, M7.W.3) at x = 114.6 um, y = 79.0 to 79.5 um, where the copied trunk wire's M7 meets ``net16423`` (one of the M7 shorts)
scan shift         pass, 37 chains, 42,686 flops
threshold share    pass, top SLVT 0%, LVT 32.5%
clocks, bench      pass
flat timing, FF    hold met, +8.9 ps on ``core_clk`` (release build -41.9 ps), every group met
flat timing, SS    setup -27.5 ps and -1.6 ps on 2 ``core_clk`` endpoints, the path above
=================  ==========================================================

Three causes stand out, and none was repaired in this run:

- The setup and transition misses are one net. The repair's wire buffer
  ``wire16960`` drives ``net16954`` to ``rebuffer16684``, 167 um away, and
  the incremental global route, which runs with ``-infinite_cap``, gave it
  guides on M2 alone. The detailed route kept it there, at 115 ps of wire
  delay. The repair had timed it with placement estimates. In the
  repair database, eight nets of the repair (its wire buffers' nets among
  them) span 64 to 169 um with guides on M2 and M3 alone, while the long
  nets that the router had routed before keep guides up to M7.
- The route over the whole top put signal wires beside the five-times-wide
  trunk wires on M6 and M7, at spacings that the router accepted and the
  technology LEF's rules do not. The flow's own route had the trunk's
  rows kept free during global routing, and its routing check passed.
- Copying the trunk net's old wire back put it onto 23 signal wires that
  the new route had laid in its row.

The hold repair worked as intended: with 25 ps more hold uncertainty at the
lanes' clock pins, flat timing at FF meets hold on every group, where the
release build missed by 41.9 ps. The stage's next attempt needs the
changed nets globally routed with layer assignment, or guides up to M7 for
long nets, and a detailed route of the changed nets alone with the trunk's
wires held and its rows kept closed to signal nets.

Earlier attempt
---------------

An ECO of the same kind on variant v5, before the threshold ECO existed,
repaired 335 pins over the transition limit with 457 buffers and hold from
-134.8 ps with 232 resized cells, and changed 1,609 nets. Its detailed
route, with the unchanged nets' guides cleared, reached 10% of its first
pass after 13.8 minutes at four threads and was stopped, so it left no
database.
