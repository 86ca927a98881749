Lane clock insertion and the converter's minimum input delay
=============================================================

The lane was rebuilt as variant ``r2`` from the placed database of variant
``base``, with ``make lane-cts lane-route lane-finish VARIANT=r2
NUM_CORES=4``, after two changes to its flow and one to its constraints.
The figures below come from ``make lane-clocks`` on the tree and routed
databases of each variant and from the whole ``signoff run`` of ``r2``.

Cause
-----

The routed ``base`` lane reached its ``lane_clk`` registers at 339 to 393 ps
at SS against the limit of 350 ps. Two causes added up.

The deepest branch passes two clock gates, the lane gate of ``u_control``
and a slice or entry gate, each the wrapper's RVT ``ICGx1``. On the tree
database the lane gate took 62.8 ps at SS and each slice or entry gate
about 32 ps. Every branch of the tree is balanced to that branch, so the
two gates set the insertion of the whole clock.

Four flops sit ahead of the gates, next to the clock port: ``lane_enable``,
``half_enable`` and the two stages of ``u_divider_reset``. The other six
``u_control`` flops of ``lane_clk`` are behind the lane gate and were never
late. The tree builder split the raw clock net into the two gates and a
register tree of these four flops, and its latency balancing (CTS-0033)
put 17 ``BUFx16f`` delay buffers in a chain ahead of that register tree::

    delaybuf_17_lane_clk BUFx16f_ASAP7_75t_L (30.1,1.6) in 15.8 out 42.6
    ...
    delaybuf_33_lane_clk BUFx16f_ASAP7_75t_L (34.9,1.6) in 322.4 out 340.7
    clkbuf_regs_0_lane_clk ... clkbuf_1_1__f_lane_clk_regs ... out 397.4

With the tree step's own clock wire estimate the chain put the four flops at
401.4 ps, 24 ps after the mean of the gated registers (377.2 ps). Routed, the
chain, which is all cell delay, lost 8 ps (393.3 ps), while the wired
branches came 28 ps earlier (mean 349.0 ps, latest 357.9 ps).

Fix
---

``flow/cal_lane/pre_cts.tcl`` swaps every gate on the lane clock (30 gates)
for the LVT ``ICGx4``, as the top does at its clock root. The lane gate then
takes 27.4 ps and the half-rate gate 20.5 ps at SS on the tree database.
``flow/cal_lane/post_cts.tcl`` measures the four flops and the gated
registers after the tree and takes delay buffers off the chain until the
flops sit at the gated registers' mean::

    [INFO FLW-0934] 4 flops on the raw lane clock at 346.8 ps, gated registers' mean 329.1 ps, 1 of 13 delay buffers removed

The flow's derated arrival at the latest corner is quoted there, so both
figures are higher than those of the clock report.

Tree-builder trials on the placed database, measured with the tree step's
clock wire estimate at SS (ps):

==========================================  ==============  ==================
trial                                       four raw flops  other registers
==========================================  ==============  ==================
``base`` flow                               401.4           367.6 to 385.5
lane and half-rate gates LVT ``ICGx4``      344.8           313.1 to 331.1
every lane-clock gate LVT ``ICGx4``         325.3           296.1 to 310.9
the same, one delay buffer removed          306.8           296.1 to 310.9
``-no_insertion_delay``                     62.6            213.9 to 349.3
``-delay_buffer_derate 0.9``                325.3           296.1 to 310.9
==========================================  ==============  ==================

Without insertion delay the tree builder does no latency balancing, and the
derate does not act on it.

Converter inputs
----------------

``constraints/cal_lane.sdc`` sets the minimum input delay of the converter
inputs to -30 ps in every mode, as the design plan states in section
"Converter timing and ``adc_half_clk``". Timed with it at FF in func, the
``base`` tree database missed hold on these inputs by 5.0 ps (25.0 ps with
the old 0). The tree step's hold repair of ``r2`` met it.

Results
-------

==================================  ======================  ======================
figure                              ``base``                ``r2``
==================================  ======================  ======================
``lane_clk`` at SS, tree            363.9 to 397.6          298.7 to 322.9
``lane_clk`` at SS, routed          339.2 to 393.3          280.3 to 299.1
``lane_clk`` at FF, routed          190.8 to 238.0          168.5 to 183.7
four raw flops at SS, routed        393.3                   299.1
``lane_clk`` spread, SS and FF      54.1, 47.2              18.8, 15.1
``lane_half_clk`` at SS, routed     319.2 to 332.7          284.7 to 298.0
``adc_half_clk`` against capture    +12.2 SS, -0.7 FF       +11.7 SS, -1.1 FF
converter hold at FF, -30 ps        -5.0 (tree)             +32.1 (tree),
                                                            +30.5 (sign-off)
hold cells, tree and global route   3,518 and 56            3,598 and 41
cells without fill, utilization     23,649, 65.6%           23,707, 65.7%
setup and hold, sign-off            +130.0, +5.5            +129.0, +8.7
detailed route                      58.5 min, 0 violations  103.3 min at four
                                                            threads, 0
==================================  ======================  ======================

Arrivals are in ps from ``make lane-clocks`` (the tree figures with its
placement estimate), hold and setup in ps. Cells and utilization come from
the flow's final report, fill cells left out. The ``r2`` detailed route ran
on a machine with a load of about 17.

The whole ``signoff run signoff/cal_lane.toml -D variant=r2`` ended::

    SIGNOFF PASS cal_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=3822.6 wire_length_um=99475 power_mw=10.838 period_ns=1 setup_slack_ns=0.12901 hold_slack_ns=0.008716 ...

Its least hold slack, +8.7 ps at FF in scan_shift, is on a converter input
(``adc_decision[102]``), now timed with the -30 ps minimum. The run was not
made with ``--record``.

Not checked
-----------

The four raw flops still come last after routing (299.1 ps against 296.1 ps
for the latest gated register), because the chain keeps its delay while the
wired branches come earlier than estimated. The trim aims at the estimated
mean and has no allowance for routing. The tree-builder trials ran its clock
tree command alone, without the hold repair. The top's variant v6b merges
this lane's layout and is signed off with its views, but its tree was built
on base's views (core insertion 161.9 ps there, 162.5 ps in r2).
