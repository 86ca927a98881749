Top: ECO stage on the routed top
================================

``make top-eco VARIANT=base_vt`` runs ``flow/cal_top/eco.tcl`` and then
``flow/cal_top/eco_route.tcl`` on the routed and filled top after its
threshold ECO, at eight threads (``ECO_CORES``), and finishes the result as
variant ``base_vt_eco`` with the flow's final report and GDS steps. The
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

Detailed route
--------------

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

Results
-------

The routed top of the stage is not usable. The incremental global route
routes only nets that the router had routed before: of the 238 changed nets
it routed 87, and 54 nets that the repairs made, between cells that
legalization did not move, kept neither wire nor guide. The detailed router
skips a net without guides and reports no violation for it, so they are
open in ``base_vt_eco``: the inputs of 17 of the 37 port buffers, and
nets of hold, wire and setup buffers. Moving their cells by one unit and
back, or disconnecting and connecting their pins, in a later session did
not make the incremental router take them (``rerouting 0 nets``).

``make signoff-top-checks`` on the release build with this variant (sign-off
with ``--record`` at ``-j 11``, flat timing, scan shift, threshold share,
size, views) showed it before it ended: sign-off's ``parasitics`` check
failed on all three corners, the extraction had no parasitics for 255
drivers, and ``lvs``, ``slack`` and ``electrical`` failed as well. The scan
shift passed (37 chains, 42,686 flops, through the gates' new buffers),
the threshold share passed (top LVT 32.5%, SLVT 0%), and the size count
gave 206,171 placed cells. None of these figures is a sign-off figure of a
usable top, and none was recorded.

``eco.tcl`` now stops after its global route when a net with more than one
pin has neither wire nor guide, and writes the database as
``5_3_eco_grt_unrouted.odb``. On the stage's own global route it stops with
54 nets. ``make signoff`` signs the top off as ``VARIANT_vt`` again, without
the stage. Two ways to route the new nets are open: repairing after
``global_route -start_incremental``, so that the router sees the nets made
(the resizer stopped there on routed nets before, RSZ-0074), or guides
written for each such net over its pins' bounding box.

Earlier attempt
---------------

An ECO of the same kind on variant v5, before the threshold ECO existed,
repaired 335 pins over the transition limit with 457 buffers and hold from
-134.8 ps with 232 resized cells, and changed 1,609 nets. Its detailed
route, with the unchanged nets' guides cleared, reached 10% of its first
pass after 13.8 minutes at four threads and was stopped, so it left no
database.
