Lane rebuild from a clean checkout and whole sign-off run
=========================================================

The lane was rebuilt from an empty build folder with ``make lane-finish
NUM_CORES=8``, from synthesis to GDS, and a whole ``signoff run`` of
``signoff/cal_lane.toml`` was made on the result. Two flow changes went into
this build. The tree step named its clock wire layers itself, because ORFS
drops ``MAX_ROUTING_LAYER`` at that step and the clean build stopped there.
The hold repair after the tree aimed at 12 ps instead of 5 ps, with the
buffer limit raised to 40% of the cells, because the first routed lane
missed hold at FF by 4.2 ps on three shift paths.

=========================  ==========================  ==========================
figure                     first routed lane           this build
=========================  ==========================  ==========================
hold cells after the tree  2,904                       3,518
hold left after global     +5 ps (flow, two corners)   +12.0 ps (flow, two
route                                                  corners)
router violations          0                           0 (5,808, 694, 311, 8,
                                                       2, then 0)
cell area                  3,758.7 um2                 3,816.4 um2
wire length                98.4 mm                     99.5 mm
setup slack (sign-off)     +130.7 ps                   +130.0 ps
hold slack (sign-off)      -4.2 ps at FF               +5.5 ps
power                      10.86 mW                    10.83 mW
=========================  ==========================  ==========================

Every check passed on its own figures: lock, placement, size, structure,
design, grid, equivalence, LVS, crossings, RTL match, routing, parasitics,
electrical, corners, slack, bench, power, IR, constrained, clocks,
exceptions, sdc, coverage, DRC, gate simulation and mutants. The run still
ended in ``SIGNOFF FAIL`` because the pending list held rows for the two
misses of the first routed lane, and the tool fails a row under which
nothing fails::

    FAIL  slack        39 of 40 items passed, 788 s
            fail pending/*: nothing fails under the pending row cal_lane:slack: remove the row
    FAIL  gatesim      24 of 25 items passed, 2119 s
            fail pending/*: nothing fails under the pending row cal_lane:gatesim: remove the row

Both rows were removed. Gate simulation of the final netlist passed all
runs from every start, with the bench's ``reset_apb`` run now writing the
last-good word that it checks. The whole run with ``--record`` that
followed, on the same databases, ended::

    SIGNOFF PASS cal_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

and wrote its figures to ``runs/signoff.csv`` (setup +129.96 ps, hold
+5.5 ps, 10.825 mW, 3,816.4 um2 of cells).

Clock figures from ``make lane-clocks`` on the routed database (ps):

==================================  ===================  ===================
figure                              SS                   FF
==================================  ===================  ===================
``lane_clk`` least, mean, most      339.2, 349.1, 393.3  190.8, 199.8, 238.0
``lane_half_clk`` least, mean, most 319.2, 325.8, 332.7  191.3, 198.2, 205.2
``core_clk`` (lane's own tree)      170.7, 175.2, 180.1  98.3, 103.0, 109.8
spread ``lane_clk``, half, core     54.1, 13.5, 9.4      47.2, 13.9, 11.4
exchanging flops, both clocks       35.9                 15.4
``adc_half_clk`` against capture    +12.2                -0.7
==================================  ===================  ===================

The report fails on the ten ``u_control`` flops on the raw lane clock,
which the tree reaches at up to 393.3 ps against the 350 ps limit. That miss
is listed in ``signoff/pending`` as ``lane_clk_insertion``. The forwarded
clock lies within the specification's 30 ps window at both corners.
