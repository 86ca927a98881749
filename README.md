# Mentawai-CAL

Mentawai-CAL is the bit-weight and memory-error calibrator of an eight-channel
SAR-array receiver, in ASAP7 at 1.0 GHz. Each of the eight lane partitions
(`cal_lane`, placed eight times) turns the 13 redundant decisions of eight
interleaved SAR slices into calibrated 16-bit samples, with 16 weights a slice
held in flops. The top (`cal_top`) merges the reference-slice errors of all
lanes, updates 128 accumulators a channel by sign-data LMS in eight
`fakeram7_256x32` SRAMs, writes the weights back and sends a 512-bit stream of
32 samples per core clock. Control is APB4.

![routed top of run M, whose layout run N repeats (variant base_vt_ck, make top-picture-gds) with the lanes' layout merged: lanes in the bottom leg, SRAMs in the left leg, the core trunk in red, the notch empty](runs/pictures/cal_top_routed.png)

**Both levels pass `signoff` on the RTL of `4872d8b`: `make signoff` from
a clean clone of `27265fe` (run N) ended `SIGNOFF PASS` for the lane (26
checks) and for the top (28 checks), with exit status 0, flat timing met at
SS and FF and every project check passed. The top's core clock insertion
targets stay open (`top_core_clock` in `signoff/pending`).**

The RTL was released again at `4872d8b`, which the interface specification
names under "RTL freeze" ([record](runs/rtl_release_4872d8b.rst)). A `SAVE`
that a core reset cuts short now reloads nominal values with
`ERRORS.nominal` set. The core side takes the lane and APB resets through
plain synchronizers, so a lane reset at a record pop can no longer corrupt
the lane's record credits, and the lane's weight load is gated by the lane's
own reset. The bench's `reset_core` run and `make test-record-race` fail on
the earlier RTL and pass on this one. Run M is the first layout of this RTL,
run N the first whole `make signoff` of it that passes.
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
`f810cd1` (run M, the RTL of `4872d8b`) and `27265fe` (run N, the same
RTL).

## Targets and results

Figures come from the runs named in the last column. Run N is `make
signoff` from a clean clone of `27265fe`; the commits after it change the
records, this file and the default database of `make
lane-converter-timing`, which `make signoff` does not run
([record](runs/clean_signoff.rst)). `make lane-converter-timing`, `make
top-output-clock` and `make release` (`SIGNOFF PASS` at both levels, the
record within its bars) ran in run N's clone after it. Run N's netlists equal run
M's byte for byte, and its GDS and SPEF equal them but for their dates, so
every figure of run N equals that of run M's top at `cec8771` and of its
clean lane. `runs/signoff.csv` holds the figures that run N's `--record`
wrote, the same bytes as run M's. Run M is `make signoff` from a clean clone of `f810cd1`, whose
top missed one hold path at FF by 0.1 ps; the clock ECO of `cec8771` swaps
that path's port buffer to a hold buffer. Runs before M built
the RTL of `ac7cde9`: run L is `make signoff` from a clean clone of
`29844fe`, run H the same at `4399cf3`, run A at `00c0e06`, and run C the hold swaps and the top's checks on run A's
databases at `1a6b88d` ([record](runs/cal_top_hold_eco.rst)). "Release
build" is the run of release 1.0 (lane variant `base`, top variant
`base_vt`, commit `3be049c`), whose top sign-off runs were made by hand on
its databases ([record](runs/release.rst)). Earlier variants of the top and
their figures are in the records of `runs/`. RTL freeze stands at
`4872d8b`.

| target (requirements, limits) | limit | measured | run |
|---|---|---|---|
| lane sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 26 checks passed (lock and record not applicable in the clone); `make release` in run N's clone: 27 passed, record within its bars; release build: 27 passed, and `--release` 28 passed | run N (`make signoff`, clean clone of `27265fe`); release build |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed (lock and record not applicable in the clone); `make release` in run N's clone: 29 passed, record within its bars; run M, before the port buffer's hold swap: `SIGNOFF FAIL` on one hold path at FF (-0.1 ps) | run N; run M at `f810cd1` |
| output throughput | 32,000 samples per 1,000 core cycles | 32,000 | bench workload run, both levels, run N |
| bench, coverage | pass; 90% lines and branches | pass; lane 100% lines and 100% branches; top 99.3% and 98.7% | sign-off runs of run N |
| mutants | 26 of 30 and 14 of 20 control | lane 29 of 30 and 19 of 20 (survivors 18 and 97), top 29 of 30 and 20 of 20 (survivor 19) | sign-off runs of run N, and CI at `f810cd1` |
| gate simulation | every run from every start | 24 of 24 at each level on its final netlist | sign-off runs of run N |
| lane setup and hold, every mode and corner, routed | met | setup +137.4 ps at SS, hold +8.8 ps at FF; converter inputs: hold +38.1 ps at FF, +121.7 ps at SS (`make lane-converter-timing`) | run N |
| top setup and hold, routed (lane models), both modes | met | setup +26.1 ps at SS (`scan_in[31]` into lane 7; the weight bus into lane 7 +26.4 ps, lane 7 into `u_merge` +27.9 ps), hold +7.4 ps at FF (the weight bus into lane 1) | run N |
| top transitions | 320 ps (60 ps at the lanes' data pins, and 80.8 ps at SS at their `test_mode` pins, from their views) | met: the electrical check passed, 13 of 13 | run N |
| flat timing across the hierarchy | met at SS and FF | met: SS setup +24.3 ps, hold +31.8 ps; FF setup +308.8 ps, hold +7.1 ps; `OPEN` on the listed clock rows alone | flat timing in run N |
| lane clock insertion at SS, routed | `lane_clk` 350 ps, `lane_half_clk` 420 ps | `lane_clk` 276.6 to 298.3 ps, `lane_half_clk` 288.8 to 293.1 ps; FF up to 182.8 ps and 178.7 ps | `make lane-clocks` in run N, [record](runs/clean_signoff.rst) |
| lane clock skew | 80 ps a domain, 80 ps at exchanging flops | `lane_clk` 21.8 ps at SS and 17.3 ps at FF; 6.2 ps at exchanging flops at SS, 5.5 ps at FF | the same |
| source-to-divided skew (`lane_clk` to `lane_half_clk` at exchanging flops) | 80 ps | within 6.2 ps at SS | the same |
| `adc_half_clk` port against the mean capture arrival | within 30 ps | +19.2 ps at SS, +6.3 ps at FF | the same |
| lane's own `core_clk` insertion | (part of the 600 ps below) | 170.3 to 179.7 ps at SS, 97.3 to 110.3 ps at FF | the same |
| top core clock insertion, routed, SS | 600 ps at lane flops, 350 ps at top flops | lane core flops 540.6 to 596.6 ps; top registers mean 530.3 ps (missed, listed), the output register 554.4 to 578.6 ps (`make top-output-clock`); FF: lanes mean 391.3 ps, top 319.2 ps | flat timing, run N |
| core skew through the hierarchy | 100 ps between exchanging top and lane flops | means 530.3 ps (top) and 567.6 ps (lanes) at SS, 319.2 and 391.3 ps at FF; the script's all-register skew counts the enable flops at the tree's root and fails (listed) | flat timing, run N |
| `lms_clk` insertion | 420 ps, within 80 ps of `core_clk` | 527.2 to 557.0 ps at SS (mean 538.9 ps, 8.6 ps from `core_clk`'s top mean; missed, listed); FF 312.1 to 343.1 ps | flat timing, run N |
| clock transition | 60 ps | the top's and the lane's `clocks` checks passed; 32.5 ps at the top, 31.1 ps in the lane | run N |
| top routing, DRC, LVS | clean | routing, DRC and LVS checks passed; the flow of `3f3cfbe`: 0 opens, shorts and rule violations, no violation in the deck's 303 of 1,512 windows (191,120 markers in 19 rules that stock blocks break too, not judged) | run N; run C |
| static IR drop | 0.8% lane, 2.2% top | lane 0.41%; top 1.75% | run N |
| power | none | lane 10.63 mW; top 128.8 mW, the lanes counted with their own runs (TT, bench workload) | run N |
| SLVT share at each level | at most 25% | lane 0% (LVT 58.6%); top 72 cells, 0.3% (LVT 32.7%) | `scripts/check_vt_share.py`, run N |
| lane utilization | plan 54% at placement | 53.9% placed, 61.3% routed (cells without fill); 65.7% routed with the chains in position order | run H; variant `hc2` ([record](runs/cal_lane_scan_order.rst)) |
| channels between lanes | 12 um (plan), lane pitch 91 um | 11.7 um, lane pitch 90.3 um | the top's floorplan |
| die area | lane 6,100 to 6,300 um2, top at most 146,000 um2 | lane 6,198.7 um2 (78.6 x 78.8 um), top 144,639 um2 | sign-off runs of run N |
| cells | about 190,000 placed cells and 8 SRAMs | 186,127 placed cells (8 lanes of 20,158 and the top's 24,863, with 18,808 buffers and 10,101 hold cells; fill, decap and tap apart) and 8 SRAMs | `make size`, run N |
| latency, capture to output FIFO | at most 8 lane cycles | 6 to 7 | `scripts/check_latency.py` |
| crossings against the clock matrix | no unlisted crossing or exception | lane: pass; top: pass | sign-off crossings, then `scripts/check_clock_matrix.py`, run N |
| scan chains shift | every chain | 37 of 37 chains, 42,704 flops (the gated `scan_out` ports pass the chains in shift) | `scripts/scan_shift.py`, run N |

The lane misses the requirements' estimate of about 22,000 cells: it has
17,708 cells after synthesis, before scan and timing repair, about 20% under
the estimate with `WEIGHT_WIDTH` at its limit of 15, and is neither padded
nor cut. The routed lane has 20,158 placed cells besides fill, decap and tap
cells. The top has 17,017 synthesized cells of its own against about 14,000
(run N).

## Status

Closed: the specification, plan, integration notes, review table and clock
matrix; the bit-exact reference model; the RTL of both levels at full size,
released at `4872d8b` with the cut `SAVE` and the reset races mended
([record](runs/rtl_release_4872d8b.rst)); the testbench with twelve runs and
its checks of the converter multicycle, and the unit test of the lane's
record path at a lane reset (`make test-record-race`); and the lane, which
signs off from a clean checkout (`SIGNOFF PASS`, runs H, L, M and N) with its
clock insertion, skew and `adc_half_clk` window met, its scan chains ordered
by clock gate group ([record](runs/cal_lane_scan_order.rst)). The lanes'
views read hold at their inputs as flat timing does (run H: sign-off
-20.5 ps, flat timing -21.0 ps on the same path), and the views handed off
carry the transition limits of the lane's own sign-off at every input. The
hand-off views build from the routed databases (`make views`). The top
signs off from a clean checkout (`SIGNOFF PASS`, run N), with setup +26.1 ps at SS,
hold +7.4 ps at FF, every transition within its limit, and flat timing met
at both corners.

Open (the misses are rows of `signoff/pending` with their figures):

- The APB side of the APB crossing takes the core reset through a reset
  synchronizer with an asynchronous clear, and `core_down` enters the APB
  slave's answer logic, whose registers only the APB reset clears. A core
  reset at an APB edge can end a waiting access with `pslverr` and give a
  second `pready` in the next access. A plain synchronizer there could miss
  a core reset shorter than an APB cycle, so it was not changed (found by
  reading the RTL, [record](runs/rtl_release_4872d8b.rst)).
- The spurious `sts_drop` and `wt_credit` pulses of the lane reset's race,
  the weight load's gate and the APB reset's synchronizer have no test that
  fails on the earlier RTL: two whole copies of a module cannot make two
  flops of one module take a reset at different edges.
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
  run M's or run N's layout.
- Top core clock: the top registers are padded to the lanes' core flops
  (mean 530.3 ps against 350 ps at SS in run N, the output register 554.4
  to 578.6 ps), `lms_clk` reaches 527.2 to 557.0 ps against 420 ps, and
  flat timing's all-register skew row (565.6 ps against 100 ps) counts the
  enable flops at the tree's root. Flat timing reports these rows as open.
  The wire's resistance, not the stage count, sets the trunk's delay; three
  attempts on the trunk are listed in the [record](runs/clean_signoff.rst).
- The last transition repair after global routing gives back setup, and
  no setup repair follows it in that step: in run N the flow's worst setup
  stood at -93.4 ps after it (TNS -0.34 ns). The threshold ECO and the
  clock ECO's setup swaps on the routed top win it back by flavour swaps
  alone (1,864 and 110 cells).
- The false `test_mode` reset path is timed in the flow's mode, so the
  repair and the ECOs also swap its cells.
- Realignment can change the delay between channels by one lane cycle
  (review case R16, open by decision).
- No lock-up latch is in the lane's chains: each change of gate group
  meets hold with at most one delay cell.
- Lane mutant 18 (`out_start` stuck at 1 in the core reset) and lane mutant
  97 (the output FIFO's write pointer synchronizer bit 0 not cleared by the
  link reset) change nothing at the top's ports in functional mode, which is
  where the bench sees the lane: 97 differs only inside the link reset and
  for two core edges after it, while the stream is stopped. Top mutant 19 is
  equivalent (its flop has its data input tied to its reset value). They
  stay alive.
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
lane record path's reset race test, the lane's flow through global placement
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
top's clock ECO and checks at `cec8771`, and run N, alone on the machine,
2 hours 38 minutes.

`make views` writes the hand-off views (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC of both modes) of each level into `build/views`, `make
size` counts the placed cells, and `make flat-timing`, `make lane-clocks`,
`make lane-converter-timing`, `make top-grt-repair`, `make top-vt-eco`,
`make top-eco`, `make top-output-clock` and `make top-picture-gds` run those
steps alone.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, Tcl.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench and the unit test of the lane's record path |
| `model/` | the bit-exact Python reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, power grid, scan, clock and repair hooks for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, plan, integration notes, review table, clock matrix |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | the project's own test inputs and benches |
