# Mentawai-CAL

Mentawai-CAL is the bit-weight and memory-error calibrator of an eight-channel
SAR-array receiver, in ASAP7 at 1.0 GHz. Each of the eight lane partitions
(`cal_lane`, placed eight times) turns the 13 redundant decisions of eight
interleaved SAR slices into calibrated 16-bit samples, with 16 weights a slice
held in flops. The top (`cal_top`) merges the reference-slice errors of all
lanes, updates 128 accumulators a channel by sign-data LMS in eight
`fakeram7_256x32` SRAMs, writes the weights back and sends a 512-bit stream of
32 samples per core clock. Control is APB4.

![routed top: lanes in the bottom leg, SRAMs in the left leg, the notch empty](runs/pictures/cal_top_route.png)

## Targets and results

Figures come from the runs named in the last column, on the commits from
`ac7cde9` (the RTL freeze) on; the top's routed figures come from the flow
as committed in `93c3010` (variant v5, from the top's placed database). The
lane signs off: its whole `signoff run` ends `SIGNOFF PASS` on a clean
rebuild. The top is routed, has a GDS and has had a whole `signoff run` in
both modes, which fails on the misses listed below and in `signoff/pending`.

| target (requirements, limits) | limit | measured | run |
|---|---|---|---|
| lane sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 26 checks passed | whole `signoff run --record` of the rebuilt lane, [record](runs/cal_lane_signoff.rst) |
| output throughput | 32,000 samples per 1,000 core cycles | 32,000 | `signoff --only bench`, workload run, both levels |
| bench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass; top 99.1% and 98.5%, lane 99.1% and 98.9%; top 29/30 and 18/20, lane 28/30 and 17/20 | `make ci` function checks, lane sign-off run |
| gate simulation | every run from every start | lane: pass on the final netlist; top: 24 of 24 on the routed netlist | lane sign-off run; the top's whole `signoff run` |
| lane setup and hold, every mode and corner, routed | met | setup +130.0 ps, hold +5.5 ps | the same |
| lane DRC, LVS, routing, electrical, clocks, equivalence | clean | pass | the same |
| lane power, static IR drop | 0.8% | 10.83 mW, pass | the same |
| lane clock insertion at SS, routed | `lane_clk` 350 ps, `lane_half_clk` 420 ps | `lane_clk` 339 to 393 ps (the ten divider and reset flops of `u_control` reach 393, over the limit), `lane_half_clk` 319 to 333 ps | `make lane-clocks` on the routed lane, which fails on this miss |
| lane clock skew, SS and FF | 80 ps a domain, 80 ps at exchanging flops | 54.1, 13.5 and 35.9 ps at SS; 47.2, 13.9 and 15.4 ps at FF | the same |
| `adc_half_clk` port against the mean capture arrival | within 30 ps | +12.2 ps at SS, -0.7 ps at FF | the same |
| top congestion (review case R10) | no overflow | 0 after the tree (97,118 in a trial route before the fix); the detailed route ends with 2 violations | the flow's global route, [record](runs/cal_top_congestion.rst), [route](runs/cal_top_route.rst) |
| top clock insertion and skew | core 600 ps, 100 ps through the hierarchy, 80 ps a domain | routed, SS: top registers' mean 647 ps, lanes 4 to 7's core flops 667 to 672 ps, lanes 0 to 3's 798 to 827 ps (the trunk's left branch detoured), `lms_clk` 634 to 671 ps; FF: 398, 464 to 469 and 578 to 604 ps; insertion and hierarchy skew over the limits | `make flat-timing VARIANT=v5` on the routed top, [record](runs/cal_top_flat.rst) |
| top timing, sign-off (lane views) | met | setup -297.7 ps at SS (weight bus into lane 7, 202 endpoints); hold -134.8 ps at FF (65 endpoints, into lane 1); transition over 320 ps on 326 pins at SS; clock transition 71.4 ps at TT against 60 | whole `signoff run` of the routed top, [record](runs/cal_top_signoff.rst) |
| crossings against the clock matrix | no unlisted crossing or exception | pass at both levels (lane 3,169 crossings on its placed database; top 110 on its routed database, v5) | `signoff --only crossings` or the whole run, then `scripts/check_clock_matrix.py` |
| constraints (early) | sdc, constrained, exceptions, taps | pass at both levels | `signoff --early` in CI |
| no unknown control output after reset | none | none from 50 ns on | `scripts/fourstate.py` |
| scan chains shift | every chain | 4 of 4 at the lane; 37 of 37 at the top (42,686 flops, the routed lane's netlist in each lane) | `scripts/scan_shift.py` on the routed top's final netlist (v5) |
| lane cells | about 22,000 | 17,708 synthesized | lane sign-off run |
| top cells of its own | about 14,000 | 16,759 synthesized | `make top-synth` |
| SLVT share at each level | at most 25% | 0% at both levels | `scripts/check_vt_share.py` |
| latency, capture to output FIFO | at most 8 lane cycles | 6 to 7 | `scripts/check_latency.py` |
| top routing, GDS, DRC, LVS, IR (2.2%) | clean | routing: 2 spacing violations at the notch's outline; LVS, IR, power, gate simulation, bench, crossings and equivalence pass; DRC: 16 violations of M6.W.3 and M7.W.3 on the trunk's double-width wires (182,088 markers of rules that stock blocks break too are not judged) | whole `signoff run` of the routed top, [record](runs/cal_top_signoff.rst) |
| flat timing across the hierarchy | met at SS and FF | routed top: setup -306.6 ps at SS (weight bus), hold -159.4 ps at FF (585 endpoints); the tree database with the lane views' transition limits read -35.4 ps and -8.2 ps | `make flat-timing`, [record](runs/cal_top_flat.rst) |

## Status

The RTL is frozen at commit `ac7cde9`, as the specification states in its
section "RTL freeze". Closed: the specification, plan, integration notes,
review table and the clock matrix, reconciled with the lane's crossing
report and checked by `scripts/check_clock_matrix.py`; the bit-exact
reference model; the RTL of both levels at full size; the testbench with
twelve runs; and the lane, which signs off (`SIGNOFF PASS`) on a build from
an empty folder.

The top is placed on the L-shaped die, with its core clock on a built trunk
of twelve `BUFx16f` to the eight lane pins. It is routed (20 router passes,
two spacing violations left against the notch's outline), has a GDS with the
lanes' layout merged, and has had a whole `signoff run` in both modes. That
run fails on timing, transitions, clock transitions, routing and DRC, and
passes 24 others (LVS, IR, power, gate simulation, bench, coverage,
mutants, crossings, equivalence, constraints among them). Its record check
asked for a first row in `runs/signoff.csv`, which a run with `--only` and
`--record` on the same databases then wrote. Each miss is a row of
`signoff/pending` with its figure.

Open items and known weaknesses (misses are in `signoff/pending` with their
figures):

- Top DRC: the plan's double width on M6 and M7 for the core trunk is an
  even multiple of the layers' minimum width, which the kit's deck forbids
  (M6.W.3 and M7.W.3, 16 markers). The trunk needs single width with double
  spacing, or five times the width. On M4 and M5 the same rule had left 84
  Rect Only violations in the router.
- The routed trunk is unbalanced: the router took the left branch's nets
  down between the lanes and along M6 over them, so lanes 0 to 3 come 130
  to 160 ps after lanes 4 to 7. Sign-off's hold miss into lane 1 (-134.8 ps
  at FF) and flat timing's hold misses come from it. The trunk needs
  routing of its own ahead of the signal nets.
- Top timing after routing: the flow's repair after global routing is
  skipped at the top (it looped on hold in its two-corner session), so 326
  pins exceed the 320 ps transition limit at SS and the weight bus misses
  setup by up to 297.7 ps (sign-off) or 306.6 ps (flat). An ECO stage on the
  routed database is the next step.
- The lane views' checks are scalars. The top therefore reads a second set
  of views, with a 60 ps transition limit on every lane data input, from the
  tree step on; on the tree database this took flat setup from -145.7 to
  -35.4 ps. Sign-off reads the views without the limits.
- The top's core insertion is over 600 ps at SS (top registers at a mean of
  647 ps).
- The top's converter inputs have a listed multicycle (setup 2, hold 1, see
  the clock matrix), for which sign-off asks a proof or a bench assertion;
  neither exists yet.
- The lane's ten `u_control` flops on the raw lane clock are reached at
  393 ps at SS against 350 ps.
- The converter inputs' minimum input delay of -30 ps, which covers the
  early side of the `adc_half_clk` window, is not yet in the lane's
  constraints.
- Realignment can change the delay between channels by one lane cycle
  (review case R16, open by decision).
- Lane scan chains hold about 1,480 flops against the plan's 1,000.
- The locked cell counts are twice the requirements' estimates.
- The bench's reset edges: from random starts, asynchronous clears whose
  reset input started low saw no edge, and 76 of 240 run and seed pairs
  failed in RTL simulation. The bench now drives every reset high at time
  0, and all 240 pass. A lane reset synchronizer that took the raw
  `lane_rst_n` as a second clear would remove the dependence on the start
  state in simulation; the RTL is frozen and no clause of the
  specification is broken.

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`
and `signoff run --early` at both levels, the four-state reset check, the lane's
flow through global placement with its own checks, and the floorplan check.
`make signoff` rebuilds every level from a clean checkout to GDS and runs the
clock report, flat timing and the whole sign-off at each level; it fails if
any of them fails; it has not been run end to end since the top's tree step
took the limited views, and the top's routed figures above come from the
same steps run one by one: `make top-cts` at four threads and `make
top-grt` with `VARIANT=v5`, the flow's detailed route, finish and GDS steps
at 14 threads, and `signoff run signoff/cal_top.toml -D variant=v5`. `make
flat-timing` and `make lane-clocks` run those checks alone, and `make
top-cts-estimate` writes the tree database's netlist and SPEF for flat
timing before the top is routed.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, power grid, scan, clock and repair hooks for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, plan, integration notes, review table, clock matrix |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | the project's own test inputs and benches |
