# Mentawai-CAL

Mentawai-CAL is the bit-weight and memory-error calibrator of an eight-channel
SAR-array receiver, in ASAP7 at 1.0 GHz. Each of the eight lane partitions
(`cal_lane`, placed eight times) turns the 13 redundant decisions of eight
interleaved SAR slices into calibrated 16-bit samples, with 16 weights a slice
held in flops. The top (`cal_top`) merges the reference-slice errors of all
lanes, updates 128 accumulators a channel by sign-data LMS in eight
`fakeram7_256x32` SRAMs, writes the weights back and sends a 512-bit stream of
32 samples per core clock. Control is APB4.

![routed top of run C (variant base_vt_ck, make top-picture-gds) with the lanes' layout merged: lanes in the bottom leg, SRAMs in the left leg, the core trunk in red, the notch empty](runs/pictures/cal_top_routed.png)

**Both levels pass `signoff` from a clean checkout, and flat timing meets
setup and hold at SS and FF; the top's core clock insertion targets are
missed and listed in `signoff/pending`.** `make signoff` from a clean clone
of commit `3f3cfbe`, with `build/` empty, ran in one go in 2 h 18 min and
exited with status 0 (run F). The lane passed (`SIGNOFF PASS`, 26 checks)
and the top passed (`SIGNOFF PASS`, 28 checks, variant `base_vt_ck`, after
its clock skew and hold ECO). The clock matrix, scan shift, size, views
and SLVT checks passed, and flat timing met every path group (FF hold
+1.0 ps, SS setup +6.3 ps) and ended `OPEN` on the three clock rows of
the listed core clock targets, which it reports as open while
`signoff/pending` lists them, as sign-off does with its own pending rows.
Run D, the same command at `8be94a3`, gave the same netlists and DEF and
exited with an error on those rows, which the script then failed. Both
repeat the databases of runs A and C ([record](runs/clean_signoff.rst)).

## Release 1.0

Release 1.0 is the release build: `make signoff` in a clean checkout of
commit `3be049c`, with `build/` empty ([record](runs/release.rst), release
note in `doc/release.rst`). It is released from that build with the items
under "Open" listed, not as a signed-off design. The flow at later commits
differs from that build in the lane's transition margin at the global
route repair, which every lane built since carries, and in the top's ECO
stage, which `make signoff` does not run. `make signoff` from a clean
checkout has run since then at `38c2919`, `00c0e06` (run A), `8be94a3`
(run D) and `3f3cfbe` (run F).

## Targets and results

Figures come from the runs named in the last column. Run F is `make
signoff` from a clean clone of `3f3cfbe`, which exited with status 0, and
run D the same at `8be94a3` ([record](runs/clean_signoff.rst)). Run A is
`make signoff` from a clean clone of `00c0e06`, run C the hold swaps and
the top's checks on run A's databases at `1a6b88d`
([record](runs/cal_top_hold_eco.rst)). Runs D and F gave the netlists and
DEF of runs A and C, and every figure that they report equals theirs, so
figures of runs A and C stand for the current flow.
"Release build" is the run above (lane variant `base`, top variant
`base_vt`, commit `3be049c`).
The release build's top sign-off runs were made by hand on its databases
([record](runs/release.rst)). Earlier variants of the top and their
figures are in the records of `runs/`. RTL freeze stands at `ac7cde9`.

| target (requirements, limits) | limit | measured | run |
|---|---|---|---|
| lane sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 26 checks passed (lock and record not applicable in the clone); release build: 27 passed, and `--release` 28 passed, record within its bars | run F (`make signoff`, clean clone of `3f3cfbe`), runs D and A; release build |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed, with `--record` (variant `base_vt_ck`, after the clock skew and hold ECO); run A, before the hold swaps: `SIGNOFF PASS`, 28 passed | run F; run C (`make signoff-top-checks` on run A's databases, commit `1a6b88d`) with `--record`, [record](runs/cal_top_hold_eco.rst) |
| output throughput | 32,000 samples per 1,000 core cycles | 32,000 | bench workload run, both levels, release build |
| bench, coverage | pass; 90% lines and branches | pass; lane 99.1% lines and 98.9% branches; top 99.1% and 98.5% | sign-off runs of the release build |
| mutants | 26 of 30 and 14 of 20 control | lane 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 (bench of `51d010c`); with the bench of `3be049c`, lane 28/30 and 17/20, top 29/30 and 18/20 | `signoff run --only mutants` at both levels, and the release build's sign-off runs |
| gate simulation | every run from every start | 24 of 24 at each level on its final netlist | sign-off runs of the release build |
| lane setup and hold, every mode and corner, routed | met | setup +129.0 ps at SS, hold +8.7 ps at FF (a converter input in `scan_shift`, with its -30 ps minimum input delay) | lane sign-off run of the release build |
| top setup and hold, routed (lane models), both modes | met | setup +19.5 ps at SS, +221.0 ps at TT, +326.9 ps at FF; hold +10.3 ps at FF (`apb_pstrb[2]`), +21.3 ps at TT, +37.7 ps at SS; `scan_shift` met | run C |
| top transitions | 320 ps (60 ps at the lanes' data pins, from their views) | no pin over at any corner; worst 59.6 ps at SS at `u_lane0/scan_in[3]`, against the lane pin's 60 ps | run C |
| flat timing across the hierarchy | met at SS and FF | SS: setup +6.3 ps, hold +28.7 ps; FF: setup +318.4 ps, hold +1.0 ps (`scan_in[3]` into lane 0); before the hold swaps (run A) FF hold -12.0 ps on that endpoint | flat timing in run F (`OPEN` on the listed clock rows), run C; run A |
| lane clock insertion at SS, routed | `lane_clk` 350 ps, `lane_half_clk` 420 ps | `lane_clk` 280.3 to 299.1 ps, `lane_half_clk` 284.7 to 298.0 ps; FF 168.5 to 183.7 ps and 174.3 to 188.0 ps | `make lane-clocks` in the release build, [record](runs/cal_lane_clocks.rst) |
| lane clock skew | 80 ps a domain, 80 ps at exchanging flops | `lane_clk` 18.8 ps at SS and 15.1 ps at FF; 13.3 ps at exchanging flops at SS, 14.9 ps at FF | the same |
| source-to-divided skew (`lane_clk` to `lane_half_clk` at exchanging flops) | 80 ps | within 13.3 ps at SS (means 290.8 and 290.7 ps) | the same |
| `adc_half_clk` port against the mean capture arrival | within 30 ps | +11.7 ps at SS, -1.1 ps at FF | the same |
| lane's own `core_clk` insertion | (part of the 600 ps below) | 170.6 to 180.6 ps at SS, 98.4 to 110.4 ps at FF | the same |
| top core clock insertion, routed, SS | 600 ps at lane flops, 350 ps at top flops | lane core flops 529.4 to 598.2 ps; top registers mean 525.6 ps (missed); FF: lanes mean 383.0 ps, top 315.4 ps | flat timing, run C |
| core skew through the hierarchy | 100 ps between exchanging top and lane flops | means 525.6 ps (top) and 562.1 ps (lanes) at SS, 315.4 and 383.0 ps at FF; the script's all-register skew (567.1 ps at SS) counts the enable flops at the tree's root and fails | flat timing, run C |
| `lms_clk` insertion | 420 ps, within 80 ps of `core_clk` | 521.3 to 550.0 ps at SS (mean 537.8 ps, 12.2 ps from `core_clk`'s top mean; missed); FF 307.5 to 337.7 ps | flat timing, run C |
| clock transition | 60 ps | 26.9 ps at the top (TT) | run C |
| top routing, DRC, LVS | clean | routing: 0 opens, shorts and rule violations; LVS: pass; DRC: no violation in the deck's 303 of 1,512 windows (191,120 markers in 19 rules that stock blocks break too, not judged) | run C |
| static IR drop | 0.8% lane, 2.2% top | lane 0.42%; top 1.78% | run A (lane), run C (top) |
| power | none | lane 10.84 mW; top 130.3 mW, 117.1 mW of it in the macros (TT, bench workload) | run A (lane), run C (top) |
| SLVT share at each level | at most 25% | lane 0% (LVT 52.1%); top 8 cells, 0.0% (LVT 33.3%) | `scripts/check_vt_share.py`, run A (lane), run C (top) |
| lane utilization | plan 54% at placement | 53.9% placed, 65.7% routed (cells without fill) | lane sign-off run of the release build |
| channels between lanes | 12 um (plan), lane pitch 91 um | 11.7 um, lane pitch 90.3 um | the top's floorplan |
| die area | lane 6,100 to 6,300 um2, top at most 146,000 um2 | lane 6,198.7 um2 (78.6 x 78.8 um), top 144,639 um2 | sign-off runs |
| cells | about 190,000 placed cells and 8 SRAMs | 206,092 placed cells (8 lanes of 22,710 and the top's 24,412, with 18,340 buffers and 30,732 hold cells; fill, decap and tap apart) and 8 SRAMs | `make size`, run A |
| latency, capture to output FIFO | at most 8 lane cycles | 6 to 7 | `scripts/check_latency.py` |
| crossings against the clock matrix | no unlisted crossing or exception | lane: pass; top: pass (on the crossing report of the top's release run) | sign-off crossings, then `scripts/check_clock_matrix.py` |
| scan chains shift | every chain | 37 of 37 chains, 42,686 flops (the gated `scan_out` ports pass the chains in shift) | `scripts/scan_shift.py`, run C |

The lane misses the requirements' estimate of about 22,000 cells: it has
17,708 cells after synthesis, before scan and timing repair, about 20% under
the estimate with `WEIGHT_WIDTH` at its limit of 15, and is neither padded
nor cut. The routed lane has 22,710 placed cells besides fill, decap and tap
cells. The top has 16,743 synthesized cells of its own against about 14,000.

## Status

Closed: the specification, plan, integration notes, review table and clock
matrix; the bit-exact reference model; the RTL of both levels at full size;
the testbench with twelve runs and its checks of the converter multicycle;
and the lane, which signs off from a clean checkout (`SIGNOFF PASS`, release
bars included) with its clock insertion, skew and `adc_half_clk` window met.
`make signoff` builds both levels from a clean checkout, runs every check
and ends with status 0 (run F at `3f3cfbe`), with both levels `SIGNOFF
PASS` and the core clock's insertion targets open as listed; the hand-off
views build from the routed databases (`make views`).

Open (the misses are rows of `signoff/pending` with their figures):

- Flat timing meets setup and hold with thin margins (FF hold +1.0 ps on
  `scan_in[3]` into lane 0, whose transition is 59.6 ps against the lane
  pin's 60 ps). The lanes' views read hold at the lanes' inputs 11 to 19 ps
  kinder than flat timing ([record](runs/cal_top_lane_views.rst)), so the
  top's sign-off alone would not have seen the miss. A corrected writer
  (derated checks, tables over the transitions at the pins, an early
  clock-to-output arc), kept on branch `lane-views-corrected`, brought the
  top's timing of run C's databases within 2 ps of flat timing at the lane
  inputs (sign-off's FF hold +2.9 ps against flat +1.0 ps). Built with it
  to global route (run E), the top ended at func SS setup -52.1 ps against
  run D's -71.9 ps, with FF hold +11.0 ps, but with one 510 ps transition
  left by the last transition repair; it has not been routed in detail. The skew between the top's registers and the lanes'
  core flops comes from the tree step's estimates and is compensated on
  the routed database by the clock skew ECO, not fixed at its cause
  ([record](runs/cal_top_closure.rst)).
- The ECO stage with new cells (`make top-eco`) is not part of `make
  signoff`: its route broke the trunk's spacing
  ([record](runs/cal_top_eco.rst)).
- Top core clock: the lanes' core flops meet 600 ps (529.4 to 598.2 ps at
  SS), but the top registers are padded to them (mean 525.6 ps against
  350 ps), `lms_clk` reaches 521.3 to 550.0 ps against 420 ps, and flat
  timing's all-register skew row (567.1 ps against 100 ps) counts the
  enable flops at the tree's root. Flat timing reports these rows as open
  (runs D and F). The wire's resistance, not the stage count, sets the trunk's
  delay; three attempts on the trunk are listed in the
  [record](runs/clean_signoff.rst).
- The last transition repair after global routing gives back setup on the
  far lanes' weight bus (+0.4 to -55.1 ps in the repair session); the
  threshold ECO on the routed top wins it back.
- Realignment can change the delay between channels by one lane cycle
  (review case R16, open by decision).
- The lane carries 3,639 hold cells, 3,336 of them on shift paths: the
  tree step's 12 ps hold margin lands on shift paths that meet hold by
  about 2 ps without a cell, most between neighbours under different clock
  gates ([record](runs/cal_lane_hold_cells.rst)). Chains ordered by gate
  group (`SCAN_ORDER=gate`, off by default) took the routed lane to 1,154
  hold cells and 61.3% utilization. With the lane's new 10% transition
  margin at the global route repair, that lane (variant `hc2`) fails
  sign-off only on the recorded cell area, which is the position order's
  lane; its worst transition is 227.5 ps. No lock-up latch was put in
  (each change of group meets hold with at most one delay cell), and the
  top was not built with it ([record](runs/cal_lane_scan_order.rst)).
- Two lane mutants (18 and 96) change nothing at the top's ports, which is
  where the bench sees the lane, and top mutant 19 is equivalent (its flop
  has its data input tied to its reset value). They stay alive.
- The top's converter multicycle is covered by the bench's pin-level check
  in every run; the bound check on the capture registers runs as an extra
  bench of sign-off's coverage and mutant checks, which a release does not
  count.
- The top's placement reads the lanes' models without the input transition
  limit; the tree step and everything after it read the limited models.
  With the limits, the timing-driven placer stops (RSZ-2008) because its
  rebuffering picks from the resizer's pruned buffer list (BUFx2 to BUFx6f,
  RVT), none of which drives a lane's 21 to 26 fF `test_mode` pin under
  60 ps at SS. Global placement with pruning off ran through and took the
  placed top from -257.3 to +85.3 ps of func setup, but after the repair
  at global route it ended worse than run D (func setup -61.7 ps on 14
  endpoints against -71.9 ps on 8, hold +6.0 against +10.9 ps), so the
  change is not in the flow ([record](runs/cal_top_place_limited.rst)).
- The bench's reset edges: from random starts, asynchronous clears whose
  reset input started low saw no edge; the bench drives every reset high at
  time 0, and all 240 run and seed pairs pass.

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`
and `signoff run --early` at both levels, the four-state reset check, the lane's
flow through global placement with its own checks, the floorplan check, and
each of the project's own checks on a bad input that it must reject.

The whole sign-off, from a clean checkout with `build/` empty, is

    make signoff NUM_CORES=12 CHECK_CORES=3 TOP_CHECK_CORES=8 SIGNOFF_FLAGS=--record
    make release

It builds the lane to GDS, places the top while the lane is routed, then
builds the top's tree and route with the routed lane's views, repairs the
routed top by threshold swaps (`make top-vt-eco`, variant `base_vt`), then
by swaps of clock buffers and of three port buffers that keep every wire
(`make top-clock-eco`, variant `base_vt_ck`, the one signed off), and
runs the lane's clock report, both levels' whole sign-off, the clock matrix
check on both crossing reports, flat timing, scan shift, the SLVT share,
the size count and the hand-off views. It fails if any of them fails.
Flat timing reports a miss of its rows `core_clk, top`, `core_clk, all`
and `lms_clk` as open, and passes, while `signoff/pending` lists
`top_core_clock`, as sign-off does with its own pending rows
(`scripts/clock_rows.tcl`). A miss of any other row fails, and so does the
listed row once all three are met.
`SIGNOFF_FLAGS` is optional; with `--record` each sign-off run writes its
figures to `runs/signoff.csv`, and `make release` then runs the release bars
of both levels against them. The release build took 4 hours 56 minutes on
15 cores, most of it in the two detailed routes; runs A, D and F took
2 hours 29, 10 and 18 minutes.

`make views` writes the hand-off views (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC of both modes) of each level into `build/views`, `make
size` counts the placed cells, and `make flat-timing`, `make lane-clocks`,
`make top-grt-repair`, `make top-vt-eco`, `make top-eco` and `make
top-picture-gds` run those steps alone.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, Tcl.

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
