# Mentawai-CAL

Mentawai-CAL is the bit-weight and memory-error calibrator of an eight-channel
SAR-array receiver, in ASAP7 at 1.0 GHz. Each of the eight lane partitions
(`cal_lane`, placed eight times) turns the 13 redundant decisions of eight
interleaved SAR slices into calibrated 16-bit samples, with 16 weights a slice
held in flops. The top (`cal_top`) merges the reference-slice errors of all
lanes, updates 128 accumulators a channel by sign-data LMS in eight
`fakeram7_256x32` SRAMs, writes the weights back and sends a 512-bit stream of
32 samples per core clock. Control is APB4.

![routed top of run P3, run P's top with the route ECO of `9cf7bd2` (variant base_vt_ck, make top-picture-gds), with the lanes' layout merged: lanes in the bottom leg, SRAMs in the left leg, the core trunk in red, the notch empty](runs/pictures/cal_top_routed.png)

**Both levels pass `signoff` on the RTL of `13fed8a` from a clean checkout:
`make signoff` from a clean clone of `37c1678` (run Q) ended `SIGNOFF PASS`
for the lane (26 checks) and the top (28 checks), exit status 0. The top's
flat timing meets every row but the listed core clock targets
(`top_core_clock` in `signoff/pending`). Run Q's databases are byte for byte
those of runs P and P3, so the figures below, which name runs O, P and P3,
hold for run Q: the lane's come from run O (runs P and Q equal them), the
top's from run P3.**

The RTL was released again at `13fed8a`, which the interface specification
names under "RTL freeze" ([record](runs/rtl_release_13fed8a.rst)). The lane
and APB sides take the core reset through a reset synchronizer with
asynchronous clear and one more register of their own clock, so the core
reset reaches their registers at an edge only: a core reset during a weight
reload can no longer load a slice of mixed codes, nor end an APB read
without `pslverr` and with data 0. `make test-reset-race` fails on the
earlier RTL and passes on this one. Run O is the first layout of this RTL.
The release before, `4872d8b` ([record](runs/rtl_release_4872d8b.rst)),
mended the cut `SAVE` and the lane reset at a record pop; runs M and N built
it, and run N signed off both levels from a clean clone of `27265fe`.
Runs A to L built the RTL of `ac7cde9`, the last of them (run L, `29844fe`)
with both levels passed; their records are in `runs/`.

The flow changed in these ways since run F, each of which moved the top:

- the lane's scan chains follow its clock gate groups, which took the
  routed lane from 3,639 to 1,154 hold cells and its cell area from
  3,822.6 to 3,564.2 um2;
- the lanes' timing views come from a corrected writer, whose checks read
  hold at the lanes' inputs within 0.5 ps of flat timing where the earlier
  views were 11 to 19 ps kinder, and which limits the transition at the
  lanes' mode inputs to what the lane's own sign-off gives them;
- the top's global route repair carries the hold margin at the lanes' pins
  that its estimate needs and a 30% transition margin, and its clock ECO
  balances lanes 4 to 7 against lane 7's outputs, swaps the cells of the
  setup paths that its clock swaps leave short to a faster flavour, and
  swaps the port buffer of a hold path under its floor to a hold buffer.

## Release 1.0

Release 1.0 is the release build: `make signoff` in a clean checkout of
commit `3be049c`, with `build/` empty ([record](runs/release.rst), release
note in `doc/release.rst`), of the RTL of `ac7cde9`. It is released from that build with the items
under "Open" listed, not as a signed-off design. The flow at later commits
differs from that build in the lane's transition margin at the global
route repair, which every lane built since carries, and in the top's ECO
stage, which `make signoff` does not run. `make signoff` from a clean
checkout has run since then at `38c2919`, `00c0e06` (run A), `8be94a3`
(run D), `3f3cfbe` (run F), `4399cf3` (run H), `29844fe` (run L),
`f810cd1` (run M, the RTL of `4872d8b`), `27265fe` (run N, the same
RTL) and `13fed8a` (run O, the RTL of `13fed8a`).

## Targets and results

Figures come from the runs named in the last column. Run O is `make
signoff` from a clean clone of `13fed8a`; the commits after it change the
tests, the records, this file, the integration notes and `make
top-output-clock`, which `make signoff` does not run, and, from
`e72051f` on, the lane abstract that the top reads, the clock ECO's swap
list and the top's global route passes, which the top's figures of run O
do not reflect (run P, [record](runs/clean_signoff.rst)). Run P3 is run
P's top with the route ECO of `9cf7bd2` and the top's checks of `make
signoff`, in run P's clone ([record](runs/clean_signoff.rst)); `make
top-output-clock` and `make top-picture-gds` ran on its top after them.
`make lane-converter-timing` ran in run O's clone after it; `make release`
did not run on runs O to P3. `runs/signoff.csv` holds the figures that run
P's and run P3's `--record` wrote (the lane's of run P's second attempt, the
top's of run P3); run Q's `--record` wrote the same figures. Run Q is
`make signoff` from a clean clone of `37c1678`, whose databases are byte
for byte those of runs P and P3. Run N is `make signoff` from a clean clone of `27265fe` (the RTL of
`4872d8b`), whose figures equal those of run M's top at `cec8771`; run M is
`make signoff` from a clean clone of `f810cd1`. Runs before M built
the RTL of `ac7cde9`: run L is `make signoff` from a clean clone of
`29844fe`, run H the same at `4399cf3`, run A at `00c0e06`, and run C the hold swaps and the top's checks on run A's
databases at `1a6b88d` ([record](runs/cal_top_hold_eco.rst)). "Release
build" is the run of release 1.0 (lane variant `base`, top variant
`base_vt`, commit `3be049c`), whose top sign-off runs were made by hand on
its databases ([record](runs/release.rst)). Earlier variants of the top and
their figures are in the records of `runs/`. RTL freeze stands at
`13fed8a`.

| target (requirements, limits) | limit | measured | run |
|---|---|---|---|
| lane sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 26 checks passed (lock and record not applicable in the clone); release build: 27 passed, and `--release` 28 passed | run O (`make signoff`, clean clone of `13fed8a`); release build |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed (lock, frozen, antenna, rebuilt, faults and record not applicable in the clone): slack 45 of 45, electrical 13 of 13, clocks 22 of 22, macros 11 of 11, routing 5 of 5, DRC, LVS, IR, power, bench, coverage, mutants, gate simulation, equivalence and crossings passed; run O: `SIGNOFF FAIL` on the macros check, 27 passed; run P, second attempt: `routing` failed on one M4 spacing marker (`VDD` and `net12454`), which the route ECO of `9cf7bd2` mends | run P3 (run P's top at `9cf7bd2`) and run Q (clean clone of `37c1678`, the same layout byte for byte); run O; run P |
| output throughput | 32,000 samples per 1,000 core cycles | 32,000 | bench workload run, both levels, run O |
| bench, coverage | pass; 90% lines and branches | pass; lane 100% lines and 100% branches; top 99.3% and 98.7% | sign-off runs of run O (lane) and run P3 (top) |
| mutants | 26 of 30 and 14 of 20 control | lane 28 of 30 and 19 of 20 (survivors 5, 18 and 97), top 29 of 30 and 19 of 20 caught, with one equivalent in each draw (survivor 19, and survivor 110: the `test_mode` select of lane 0's `u_core_caught_reset` stuck at 0, which functional mode cannot show); run P3's top: the same | sign-off runs of run O; run P3 (top) |
| gate simulation | every run from every start | 24 of 24 at each level on its final netlist | sign-off runs of run O (lane) and run P3 (top) |
| lane setup and hold, every mode and corner, routed | met | setup +135.6 ps at SS, hold +8.2 ps at FF; converter inputs: hold +21.0 ps at FF, +88.1 ps at SS (`make lane-converter-timing`) | run O |
| top setup and hold, routed (lane models), both modes | met | sign-off's slack check passed, 45 of 45: setup +25.1 ps at SS (`u_lane7/scan_in[3]`), hold +7.6 ps at FF (`u_apb/nominal_in[4]`); flat timing: setup +23.2 ps at SS, hold +7.6 ps at FF | run P3 |
| top transitions | 320 ps (60 ps at the lanes' data pins, and 80.8 ps at SS at their `test_mode` pins, from their views) | met: the electrical check passed, 13 of 13 | run P3 |
| flat timing across the hierarchy | met at SS and FF | every row met but the three listed ones (`OPEN`): setup +23.2 ps and hold +26.8 ps at SS, setup +289.4 ps and hold +7.6 ps at FF; lanes' core flops 550.6 to 585.6 ps at SS; run O: `FAIL` on lanes 4 and 5 (603.9 and 600.6 ps) | flat timing in run P3; run O |
| lane clock insertion at SS, routed | `lane_clk` 350 ps, `lane_half_clk` 420 ps | `lane_clk` 269.1 to 298.7 ps, `lane_half_clk` 272.1 to 276.4 ps; FF up to 184.0 ps and 168.9 ps | the lane's clock report in run O, [record](runs/clean_signoff.rst) |
| lane clock skew | 80 ps a domain, 80 ps at exchanging flops | `lane_clk` 29.6 ps at SS and 21.2 ps at FF; 9.1 ps at exchanging flops at SS, 9.6 ps at FF | the same |
| source-to-divided skew (`lane_clk` to `lane_half_clk` at exchanging flops) | 80 ps | within 9.1 ps at SS | the same |
| `adc_half_clk` port against the mean capture arrival | within 30 ps | +18.3 ps at SS, +5.6 ps at FF | the same |
| lane's own `core_clk` insertion | (part of the 600 ps below) | 168.6 to 177.3 ps at SS, 96.3 to 108.3 ps at FF | the same |
| top core clock insertion, routed, SS | 600 ps at lane flops, 350 ps at top flops | lane core flops 550.6 to 585.6 ps (met); top registers mean 547.4 ps, latest 562.4 ps (missed, listed), the output register 532.6 to 554.3 ps midway and up to 594.2 ps with the late derate (`make top-output-clock`); FF: lanes 384.1 to 406.7 ps, top mean 333.6 ps | flat timing, run P3; `make top-output-clock` on run P3's top |
| core skew through the hierarchy | 100 ps between exchanging top and lane flops | means 547.4 ps (top) and 570.0 ps (lanes) at SS, 333.6 and 396.7 ps at FF; the script's all-register skew counts the enable flops at the tree's root and fails (552.1 ps, listed) | flat timing, run P3 |
| `lms_clk` insertion | 420 ps, within 80 ps of `core_clk` | 542.8 to 567.5 ps at SS (mean 554.1 ps, 6.7 ps from `core_clk`'s top mean; missed, listed); FF 322.2 to 348.1 ps | flat timing, run P3 |
| clock transition | 60 ps | the top's and the lane's `clocks` checks passed; 39.2 ps at the top in run O, 31.3 ps in the lane | run O; run P3 (the top's check passed) |
| top routing, DRC, LVS | clean | routing (5 of 5), DRC (the deck on 303 of 1,512 windows; 192,419 markers in 18 rules that stock blocks break too, not judged) and LVS checks passed; the flow of `3f3cfbe`: 0 opens, shorts and rule violations (run C) | run P3; run C |
| static IR drop | 0.8% lane, 2.2% top | lane 0.48%; top 1.72% | run O (lane); run P3 (top) |
| power | none | lane 10.47 mW; top 127.4 mW, the lanes counted with their own runs (TT, bench workload) | run O (lane); run P3 (top) |
| SLVT share at each level | at most 25% | lane 0% (LVT 58.3%); top 68 cells, 0.3% (LVT 32.0%) | `scripts/check_vt_share.py`, run O (lane), run P3 (top) |
| lane utilization | plan 54% at placement | 53.9% placed, 61.3% routed (cells without fill); 65.7% routed with the chains in position order | run H; variant `hc2` ([record](runs/cal_lane_scan_order.rst)) |
| channels between lanes | 12 um (plan), lane pitch 91 um | 11.7 um, lane pitch 90.3 um | the top's floorplan |
| die area | lane 6,100 to 6,300 um2, top at most 146,000 um2 | lane 6,198.7 um2 (78.6 x 78.8 um), top 144,639 um2 | sign-off runs of run O |
| cells | about 190,000 placed cells and 8 SRAMs | 186,150 placed cells (8 lanes of 20,164 and the top's 24,838, with 18,671 buffers and 10,478 hold cells; fill, decap and tap apart) and 8 SRAMs | `make size`, run P3 |
| latency, capture to output FIFO | at most 8 lane cycles | 6 to 7 | `scripts/check_latency.py` |
| crossings against the clock matrix | no unlisted crossing or exception | lane: pass; top: pass | sign-off crossings, then `scripts/check_clock_matrix.py`, run O; run P3 (top) |
| scan chains shift | every chain | 37 of 37 chains, 42,713 flops (the gated `scan_out` ports pass the chains in shift) | `scripts/scan_shift.py`, run P3 |

The lane misses the requirements' estimate of about 22,000 cells: it has
17,711 cells after synthesis, before scan and timing repair, about 20% under
the estimate with `WEIGHT_WIDTH` at its limit of 15, and is neither padded
nor cut. The routed lane has 20,164 placed cells besides fill, decap and tap
cells. The top has 17,021 synthesized cells of its own against about 14,000
(run O).

## Status

Closed: the specification, plan, integration notes, review table and clock
matrix; the bit-exact reference model; the RTL of both levels at full size,
released at `13fed8a` with the core reset seen on an edge by the lane and
APB sides ([record](runs/rtl_release_13fed8a.rst)); the testbench with twelve
runs and its checks of the converter multicycle, the unit test of the lane's
record path at a lane reset (`make test-record-race`) and the core reset race
test of the lane's weight load and the APB answer (`make test-reset-race`),
and the reset value test of the lane's output FIFO and reset
synchronizers (`make test-reset-values`);
and the lane, which signs off from a clean checkout (`SIGNOFF PASS`, runs H,
L, M, N and O) with its clock insertion, skew and `adc_half_clk` window met,
its scan chains ordered by clock gate group
([record](runs/cal_lane_scan_order.rst)). The lanes' views read hold at
their inputs as flat timing does (run H: sign-off -20.5 ps, flat timing
-21.0 ps on the same path), and the views handed off carry the transition
limits of the lane's own sign-off at every input. The hand-off views build
from the routed databases (`make views`). The top signed off from a clean
checkout on the RTL of `4872d8b` (run N) and on the RTL of `13fed8a`
(run Q, a clean clone of `37c1678`, `SIGNOFF PASS` at both levels, its
layout byte for byte run P3's), and flat timing meets every row but the
listed core clock targets.

Open (the misses are rows of `signoff/pending` with their figures):

- The route ECO (`flow/cal_top/route_eco.tcl`, part of `make signoff`)
  redraws one net by name and coordinates, found from run P's sign-off
  report: it holds for that build only, and stops the flow
  (`FLW-0916`) on any other. A build whose top differs needs its own
  edits or `ROUTE_ECO_NETS` empty. The router's checker, run over the whole
  top, lists several hundred markers that move with its tiling, so the
  stage does not find such errors unaided.

- The spurious `sts_drop` and `wt_credit` pulses of the lane reset's race
  and the APB reset's synchronizer have no test that fails on the earlier
  RTL: two whole copies of a module cannot make two flops of one module take
  a reset at different edges. `make test-reset-race` forces one register in
  each of its two races (the lane's `ack`, the APB `pslverr`), not the other
  outcomes, and on the current RTL its APB part forces nothing, since
  `core_down` rises at an APB edge there; its pass rests on its edge monitor
  ([record](runs/rtl_release_13fed8a.rst)).
- The hold margin at the lanes' pins in the global route repair (80 ps)
  stands in for the repair's estimate, which put lane 0's clock pin 59 ps
  early and the weight registers' clock 28 ps late at FF against the
  routed top's extraction (run H). The estimate itself was not corrected.
- The top's synthesis and placement read the lanes' views without limits:
  with them, the placer stops on the lanes' `test_mode` pins (RSZ-2008), at
  60 ps and at the 85.8 ps of the lane's own sign-off
  ([record](runs/cal_top_place_limited.rst)). The tree step and everything
  after it, and the top's sign-off, read the limited views.
- The ECO stage with new cells (`make top-eco`, `flow/cal_top/eco.tcl`,
  `eco_route.tcl` and `eco_guides.tcl`) is not part of `make signoff` or
  CI: its route broke the trunk's spacing ([record](runs/cal_top_eco.rst)).
  It ran only on the release build's databases (commit `3be049c`), not on
  the layouts of runs M, N or O.
- Top core clock: the top registers are padded to the lanes' core flops
  (mean 547.5 ps against 350 ps at SS in run O, the output register
  533.2 to 555.8 ps), `lms_clk` reaches 542.6 to 568.5 ps against 420 ps, and
  flat timing's all-register skew row (570.6 ps against 100 ps) counts the
  enable flops at the tree's root. Flat timing reports these rows as open.
  The wire's resistance, not the stage count, sets the trunk's delay; three
  attempts on the trunk are listed in the [record](runs/clean_signoff.rst).
- The last transition repair after global routing gives back setup, and
  no setup repair follows it in that step: in run O the flow's worst setup
  stood at -110.4 ps after it (TNS -0.59 ns). The threshold ECO and the
  clock ECO's setup swaps on the routed top win it back by flavour swaps
  alone (1,738 and 88 cells).
- The false `test_mode` reset path is timed in the flow's mode, so the
  repair and the ECOs also swap its cells.
- Realignment can change the delay between channels by one lane cycle
  (review case R16, open by decision).
- No lock-up latch is in the lane's chains: each change of gate group
  meets hold with at most one delay cell.
- Sign-off's bench leaves lane mutants 5, 18 and 97 and top mutants 19
  and 110 alive. Top mutant 19 is equivalent (its flop has its data input
  tied to its reset value). The other four have a project test that fails
  on a source-level copy of the mutant, which CI applies among its bad
  inputs: lane 5 (the first stage of the lane's `u_core_caught_reset` stuck
  at 1, so the lane side sees the core reset's release one lane edge early)
  fails `make test-reset-race`, which counts that depth; lane 18
  (`start_in` takes 1 in place of `out_start`, so the output FIFO writes
  without a start), lane 97 (the output FIFO's synchronizer of write
  pointer bit 0 not cleared by the core link reset) and top 110 (the
  `test_mode` bypass of lane 0's `u_core_caught_reset` held off) fail `make
  test-reset-values`. No port of the top shows 18, 97 or 110 in functional
  mode, which is where sign-off's bench sees the lane, so sign-off still
  counts them as survivors. 97 and 110 are caught only on internal state
  (the read side's view of the write pointer in the link reset; the
  synchronizer's output in test mode with the clocks stopped), and their
  patches are broader than the mutants: 110's holds the bypass off in
  every lane.
- The top's converter multicycle is covered by the bench's pin-level check
  in every run; the bound check on the capture registers runs as an extra
  bench of sign-off's coverage and mutant checks, which a release does not
  count.
- The bench's reset edges: from random starts, asynchronous clears whose
  reset input started low saw no edge; the bench drives every reset high at
  time 0, and all 240 run and seed pairs pass.

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`
and `signoff run --early` at both levels, the four-state reset check, the
lane record path's reset race test, the core reset race test of the lane's
weight load and the APB answer (`make test-reset-race`), the reset values of the lane's output FIFO and
of every reset synchronizer in test mode (`make test-reset-values`), the
lane's flow through global placement
with its own checks, the floorplan check, and each of the project's own
checks on a bad input that it must reject.

The whole sign-off, from a clean checkout with `build/` empty, is

    make signoff NUM_CORES=12 CHECK_CORES=3 TOP_CHECK_CORES=8 SIGNOFF_FLAGS=--record
    make release

It builds the lane to GDS, places the top while the lane is routed, then
builds the top's tree and route with the routed lane's views, repairs the
routed top by threshold swaps (`make top-vt-eco`, variant `base_vt`), then
by swaps of clock buffers that keep every wire, then threshold swaps on
the setup paths that those leave within 25 ps (`make top-clock-eco`,
variant `base_vt_ck`, the one signed off), and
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
15 cores, most of it in the two detailed routes; runs A, D, F and H took
2 hours 29, 10, 18 and 10 minutes, run L, beside other work, 2 hours
58 minutes, run M 2 hours 56 minutes, with 35 minutes more for its
top's clock ECO and checks at `cec8771`, run N, alone on the machine,
2 hours 38 minutes, and run O, with CI beside it for 17 minutes, 3 hours 19 minutes (exit status 2).

`make views` writes the hand-off views (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC of both modes) of each level into `build/views`, `make
size` counts the placed cells, and `make flat-timing`, `make lane-clocks`,
`make lane-converter-timing`, `make top-grt-repair`, `make top-vt-eco`,
`make top-route-eco`,
`make top-eco`, `make top-output-clock` and `make top-picture-gds` run those
steps alone.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, Tcl.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the unit tests of the lane's record path, the core reset race and the reset values |
| `model/` | the bit-exact Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, power grid, scan, clock and repair hooks for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, plan, integration notes, review table, clock matrix |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | the project's own test inputs and benches |
