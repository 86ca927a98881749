Top: whole sign-off run of the routed top
=========================================

Variant v6b
-----------

``signoff run signoff/cal_top.toml --release -D variant=v6b -D
lane_views=build/cal_top/lane_views_r2 -D lane_gds=...r2/6_final.gds -j 6``
on the routed top of variant v6b (the balanced, wide core trunk, finished
with the routed lane of variant r2), both modes, with the lane's models
that limit the transition at its data inputs. A run with ``--only`` of the
figure checks and ``--record`` wrote the top's row of ``runs/signoff.csv``.
The release run was stopped after 40 minutes, when every check but DRC and
mutants had ended, because its DRC had finished 70 of 303 windows. Those
two ran in a run of their own (``--only drc,mutants -j 14``): mutants pass
(29 of 30, 18 of 20 control mutants), and DRC fails with 44 markers, all at
the trunk's run over lane 1 where it jogs around signal wires::

    fail rule/M6.AUX.3: 22 of 'M6 may not bend' at (121.06, 79.58) ...
    fail rule/M7.AUX.3: 10 of 'M7 may not bend' at (118.91, 79.55) ...
    fail rule/M7.S.2: 4 of 'Min. vertical spacing between M7 : 40nm' ...
    fail rule/M7.W.3: 7 of 'M7 horizontal width may not be an even integer multiple ...
    fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (109.94, 82.64) Passed in the
release run: lock, placement, size, grid, structure, design, equiv,
parasitics, corners, bench (24 of 24), crossings, macros, coverage,
exceptions, constrained, sdc, power, gate simulation (24 of 24), IR and rtl.
Failed: slack, electrical, routing, LVS, and clocks, whose only failing item
was the pending row of the clock transition miss that v6b no longer has
(the row is removed). Not applicable: frozen, rebuilt and antenna.

=====================  ==========================  ==========================
check                  v5                          v6b
=====================  ==========================  ==========================
setup, SS              -297.7 ps (202 endpoints)   -236.2 ps (263)
setup, TT              not listed                  -33.3 ps (1)
hold, FF               -134.8 ps (65)              -24.7 ps (7)
hold, TT               -80.3 ps (37)               -11.0 ps (3)
transition, SS         326 pins, worst 591 ps      416 pins, worst 584 ps
clock transition, TT   71.4 ps                     38.1 ps, pass
scan_out in func       -283.3 ps                   held low, pass
router violations      2 (notch)                   94 (trunk over lane 1)
LVS                    pass                        3 shorts
DRC                    16 (M6.W.3, M7.W.3)         44, all over lane 1
IR drop                pass                        1.78%, pass
gate simulation        24 of 24                    24 of 24
power (TT, workload)   129.8 mW                    129.9 mW
=====================  ==========================  ==========================

Hold at FF now misses only on seven shift paths inside the top
(``u_merge/rec_credit`` into ``u_writeback/wt_valid``), where it missed on
65 paths into lane 1 with the unbalanced trunk. The worst setup path is the
synchronized core reset from ``u_clocks`` into ``u_align`` (-236.2 ps). The
transitions, setup and hold are left to the repair after global routing,
which the top skips, and to the ECO stage, whose route is not complete. The
router violations and the shorts come from the trunk's planned run over
lane 1, where signal nets had been routed first (see the trunk's record).

Variant v5
----------

``signoff run signoff/cal_top.toml -D variant=v5 -j 12`` on the routed top
of variant v5 (``6_final.odb`` and ``6_final.gds`` with the routed lane's
GDS merged), both modes (``func`` and ``scan_shift``), with the lane's views
written from the routed lane without the transition limits. The run took
41 minutes at 12 jobs, 38 of them in DRC, and ended ``SIGNOFF FAIL``.

Passed: lock, placement, size, structure, grid, design, crossings, equiv,
parasitics, corners, macros, bench (24 of 24), coverage, power, gate
simulation (24 of 24), IR, exceptions, constrained, sdc, LVS, rtl and
mutants. Not applicable: rebuilt, frozen and antenna.

Failed, each now a row of ``signoff/pending``::

    FAIL  electrical   7 of 13 items passed
            slew/func/SS: 326 pins over; worst wire10000/A 0.5911 ns (at most 0.32)
            slew/func/TT: 62 pins over; slew/func/FF: 33 pins over (the same in scan_shift)
    FAIL  slack        38 of 45 items passed
            setup/func/SS: -0.29767 ns, u_writeback/wt_data[4] to u_lane7/wt_data[4];
              202 of 8891 endpoints miss, by 14.63 ns in all
            output_setup/func/SS: -0.28333 ns, u_lane7/scan_out[1] to scan_out[29];
              16 of 584 endpoints (TT: -0.060982 ns, 3 endpoints)
            hold/func/FF: -0.13478 ns, u_writeback/wt_valid[1] to u_lane1/wt_valid;
              65 of 8872 endpoints miss, by 4.554 ns in all (TT: -0.08028 ns, 37;
              the same in scan_shift)
    FAIL  routing      4 of 6 items passed
            rules/Metal_Spacing/M2 and M4: one each, u_merge's input nets against
              the notch's outline at x = 91.15 um
    FAIL  clocks       20 of 22 items passed
            slew/func/TT and scan_shift/TT: 71.413 ps (at most 60),
              u_engine/delta[5]/CLK; 12 of 3663 pins over
    FAIL  drc          3 of 5 items passed, 2282 s
            rule/M6.W.3: 6 of 'M6 vertical width may not be an even integer
              multiple of its minimum width' at (221.69, 83.28), (41.12, 83.28) ...
            rule/M7.W.3: 10 of 'M7 horizontal width may not be an even integer
              multiple of its minimum width' at (184.14, 82.35), (492.56, 83.31) ...
            note: the deck ran on 303 of the die's 1512 windows
            note: 182088 markers lie in 18 rules that stock blocks break too,
              and are not judged
    ERROR record       runs/signoff.csv has no row for cal_top

The DRC misses are the core trunk's wires: the plan's double width on M6
and M7 is an even multiple of the layers' minimum width, which the kit's
deck forbids (its width tables allow 1, 5 and 9 times the minimum). The
trunk needs single width with double spacing, or five times the width. The
record error asks for a first recorded run, made afterwards with ``--only``
and ``--record`` on the same databases.

Notes of the run that bear on open items: the converter inputs' multicycle
(setup 2, hold 1, ``constraints/cal_top.sdc``) is not proved by the tool and
has no proof or bench assertion of the project yet; the reset inputs are
timed by ``set_max_delay`` alone; the lanes are timed by their views, not
flat, and are traced to their pins only by LVS.

The causes, from the flat timing and route records: the routed trunk's left
branch (lanes 0 to 3) is 130 to 160 ps late, which gives the hold misses into
lane 1; the repair after global routing is skipped at the top, which leaves
the transitions and the weight bus's setup. The clock transition miss is at
12 clock pins of ``u_engine``, whose cause was not traced. None was repaired
in this run.

Recorded figures
----------------

``signoff run signoff/cal_top.toml -D variant=v5 --only
design,bench,size,placement,parasitics,power,slack,constrained,exceptions,routing
--record`` on the same databases, with the pending rows above in place,
ended ``SIGNOFF PARTIAL`` (8 passed; slack and routing open under their
rows) and wrote 15 figures to ``runs/signoff.csv``: setup -297.7 ps, hold
-134.8 ps, 129.8 mW (each lane counted at its own 10.83 mW), 3,306.5 um2 of
the top's own cells, 637 mm of wire, 18,981 timed endpoints.
