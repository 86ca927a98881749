Top: timing repair after global routing
=======================================

The top's flow skipped its repair after global routing, so its routed
variants went to sign-off with the transitions and setup misses of the tree
step's placement estimate (v6b: setup -236.2 ps at SS, 416 pins over the
transition limit). ``flow/cal_top/grt_repair.tcl`` now repairs in the global
route step's ``POST_GLOBAL_ROUTE_TCL``, ahead of the trunk's planned guides,
and ``make top-grt-repair`` runs the same repair on an earlier global route.
All variants below start from v6's tree database.

Trunk parasitics
----------------

A session that loads a global route estimates each net from its guides. The
trunk's nets carry the planned guides of ``trunk_guides.tcl``, from which
the estimate built no wire: they kept their pin loads only (1.6 fF a net),
and the lanes' ``core_clk`` pins came 140 ps early at SS. Lane 7's pin stood
at 267.2 ps, against 407.5 ps in the extraction of v6b's routed trunk.
Timing then showed a hold miss of -78.0 ps at ``u_align``'s lane inputs and
setup misses into the lanes 140 ps too deep.

The repair estimates the trunk's nets from placement instead, on M6 and M7
at a fifth of the resistance, as the tree step does. Lane 7's pin is then at
374.0 ps. The 33 ps left against the extraction are most likely the via
stacks at each buffer, which the estimate leaves out. The hold miss at the
start is then -19.0 ps.

The flow's own repair once looped on hold at lane 0's weight pins (v5). In
that flow the trunk's nets were routed by the global router and estimated
at the minimum width's resistance, five times the wide wire's, which puts
the lanes' clock late and shows hold misses at their inputs. That is the
likely cause; it was not reproduced.

Long buses on the least resistive layers
----------------------------------------

Repaired on v7's global route (v8, ``make top-grt-repair VARIANT=v8
REPAIR_SOURCE=v7``), setup stopped at -198.0 ps in the flow mode, and in
func mode at SS 13 endpoints missed by up to 95.5 ps: the weight bus into
lanes 6 and 7 and ``u_align``'s ``group_good[1]``. Their repeaters were
sized and swapped to LVT, but the wires ran 650 um on M2 to M5, whose
resistance is two to four times M6's.

The global router now takes the 10% most critical nets, by timing from
placement, onto its least resistive layers (``-critical_nets_percentage 10
-resistance_aware``). Variant v9 is ``make top-grt`` with that setting and
the repair in the step:

====================  ===================  ====================
figure                v7 (then repaired)   v9
====================  ===================  ====================
overflow              0                    0
wire length           727 mm               671 mm
setup before repair   -341.7 ps            -90.3 ps
hold before repair    -19.0 ps             -5.6 ps
setup after repair    -198.0 ps            -53.3 ps
hold after repair     +14.9 ps             +9.9 ps
cells added           917                  528
====================  ===================  ====================

Figures are the repair session's (flow mode, both corners, global-route
parasitics with the trunk estimated as above).

Transitions after the setup repair
----------------------------------

v9's setup repair removed 17 buffers, some on the scan enable's tree, and
the report after its hold repair listed about 90 flop SE pins in
``u_align`` and ``u_merge`` at about 390 ps against the 320 ps limit. The
repair now ends with a second transition repair. Variant v9b is v9's global
route repaired again by ``make top-grt-repair VARIANT=v9b REPAIR_SOURCE=v9``:
18 nets buffered at the start, 27 buffers, 4 hold buffers and 3 more
buffers in the last transition repair, 33 cells in all. It ends at -10.3 ps
of setup (``core_rst_n`` into lane 7, a path of the flow mode's reset
bypass) and +15.0 ps of hold, with no pin over a transition limit.

Detailed route and threshold ECO of v9b
---------------------------------------

``make top-drt VARIANT=v9b NUM_CORES=14`` routed v9b's repaired global route
with no violation left after nine passes (13,598, 1,870, 1,213, 82, 16, 12,
12, 1, then 0), in 93.4 minutes with fill. ``make top-vt-eco VARIANT=v9b``
then swapped 1,148 RVT cells on failing paths to LVT, on the routed database
with its extraction and without a wire change:

====================  ==========  ==========
figure (flow mode)    v9b         v9b_vt
====================  ==========  ==========
setup, worst          -141.1 ps   -86.7 ps
setup, total          -7.40 ns    -0.13 ns
hold, worst           -13.8 ps    -13.8 ps
====================  ==========  ==========

The setup left runs from lane 7's outputs into ``u_align`` and ``u_merge``
and through ``group_good[1]``. LVT cells are 30.6% of v9b_vt's, and it has
205,878 placed cells in all (eight lanes of 22,710 and the top's 24,198) and
no SLVT cell. Its whole sign-off
run was started and lost with the machine that ran it, with the databases,
so v9b has no sign-off figures.

Tried and left out
------------------

- A wire length limit in the transition repair, so that the buses between
  the left leg and the far lanes get a repeater every 120 or 150 um. The
  resizer warned that it takes 178 um as the best length (RSZ-0065), and
  the limit made setup worse: -469.1 ps after the transition repair at
  150 um, against -320.0 ps without, and the setup repair did not win it
  back.
- Moving ``group_good[1]``'s last gate next to its register. The AND of
  lanes 4 to 7's valid flags with the synchronous core reset stood 434 um
  from the register, near lane 5, so that the reset crossed the die and came
  back. Moved, its four inputs became the long wires, and setup was -902.9 ps
  after the transition repair and -498.1 ps after the setup repair. The
  resistance-aware route brought this path within the others.
- The detailed route of v8 was stopped in its second pass (18,106
  violations after the first, against 9,955 for v7 unrepaired), once v9's
  global route showed the better timing. The first detailed route of v9 was
  stopped after a minute for the transition fix above.

Not checked
-----------

The figures above but the last table are estimates at global route. v9b is
v9 repaired twice, the second time with the last transition repair. The
flow from a clean checkout repairs once with it; the release build ran that
single pass and ended at -55.1 ps (runs/release.rst).
