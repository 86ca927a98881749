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

**Both levels pass `signoff` from a clean checkout: `make signoff` from a
clean clone of `29844fe` (run L), the flow of this commit, ended `SIGNOFF
PASS` for the lane (26 checks) and the top (28 checks) and exited with
status 0, with flat timing met at SS and FF and every project check
passed. The top's core clock insertion targets stay open
(`top_core_clock` in `signoff/pending`).**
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
  balances lanes 4 to 7 against lane 7's outputs and then swaps the cells
  of the setup paths that its clock swaps leave short to a faster
  flavour.

`make signoff` from a clean clone of `4399cf3` (run H) passed the lane
and failed the top on hold at FF into lane 0 (-20.5 ps) and on
transitions. Runs I and J rebuilt the top in that clone: hold was met,
and one net stayed over the transition limit (348.1 ps at SS against
320 ps). Trial K took the 30% margin from run I's tree database, which
cleared the transitions and cost lane 7's `out_enable` 28.0 ps of setup
after the clock ECO; the clock ECO's setup swaps of `29844fe` took it back.
Run L is `make signoff` from a clean clone of `29844fe`
([record](runs/clean_signoff.rst)).

## Release 1.0

Release 1.0 is the release build: `make signoff` in a clean checkout of
commit `3be049c`, with `build/` empty ([record](runs/release.rst), release
note in `doc/release.rst`). It is released from that build with the items
under "Open" listed, not as a signed-off design. The flow at later commits
differs from that build in the lane's transition margin at the global
route repair, which every lane built since carries, and in the top's ECO
stage, which `make signoff` does not run. `make signoff` from a clean
checkout has run since then at `38c2919`, `00c0e06` (run A), `8be94a3`
(run D), `3f3cfbe` (run F), `4399cf3` (run H) and `29844fe` (run L).

## Targets and results

Figures come from the runs named in the last column. Run L is `make
signoff` from a clean clone of `29844fe`, whose flow is that of this
commit ([record](runs/clean_signoff.rst)). Run H is `make signoff` from a
clean clone of `4399cf3`, with the lane of this commit, and runs I and J
its top built again with the earlier repair margin. Run F is `make signoff` from a clean
clone of `3f3cfbe`, which exited with status 0 with both levels passed,
and run D the same at `8be94a3`; their figures are those of the flow of
`3f3cfbe` and its earlier lane. Run A is `make signoff` from a clean clone
of `00c0e06`, run C the hold swaps and the top's checks on run A's
databases at `1a6b88d` ([record](runs/cal_top_hold_eco.rst)); runs D and F
gave their netlists and DEF. "Release build" is the run of release 1.0
(lane variant `base`, top variant `base_vt`, commit `3be049c`), whose top
sign-off runs were made by hand on its databases
([record](runs/release.rst)). Earlier variants of the top and their
figures are in the records of `runs/`. RTL freeze stands at `4872d8b`.

| target (requirements, limits) | limit | measured | run |
|---|---|---|---|
| lane sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 26 checks passed (lock and record not applicable in the clone); release build: 27 passed, and `--release` 28 passed, record within its bars | run L (`make signoff`, clean clone of `29844fe`), as in run H; release build |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed (lock and record not applicable in the clone); runs I and J: `SIGNOFF FAIL` on transitions | run L |
| output throughput | 32,000 samples per 1,000 core cycles | 32,000 | bench workload run, both levels, release build |
| bench, coverage | pass; 90% lines and branches | pass; lane 99.1% lines and 98.9% branches; top 99.1% and 98.5% | sign-off runs of the release build |
| mutants | 26 of 30 and 14 of 20 control | lane 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 (bench of `51d010c`); with the bench of `3be049c`, lane 28/30 and 17/20, top 29/30 and 18/20 | `signoff run --only mutants` at both levels, and the release build's sign-off runs |
| gate simulation | every run from every start | 24 of 24 at each level on its final netlist | sign-off runs of the release build |
| lane setup and hold, every mode and corner, routed | met | setup +133.2 ps at SS, hold +5.9 ps at FF | run L (as run H) |
| top setup and hold, routed (lane models), both modes | met | setup +28.8 ps at SS (lane 7 into `u_merge`; the weight bus into lane 7 +29.3 ps), hold +7.7 ps at FF | run L |
| top transitions | 320 ps (60 ps at the lanes' data pins, and 80.8 ps at SS at their `test_mode` pins, from their views) | met: the electrical check passed, 13 of 13; runs I and J: 3 pins of one net over, 348.1 ps at worst | run L; run J |
| flat timing across the hierarchy | met at SS and FF | met: SS setup +27.0 ps, hold +36.5 ps; FF setup +292.4 ps, hold +4.2 ps; `OPEN` on the listed clock rows alone | flat timing in run L |
| lane clock insertion at SS, routed | `lane_clk` 350 ps, `lane_half_clk` 420 ps | `lane_clk` 277.1 to 297.3 ps, `lane_half_clk` 279.4 to 287.8 ps; FF up to 182.3 ps and 177.7 ps | `make lane-clocks` in run L, [record](runs/clean_signoff.rst) |
| lane clock skew | 80 ps a domain, 80 ps at exchanging flops | `lane_clk` 20.2 ps at SS and 14.3 ps at FF; 14.7 ps at exchanging flops at SS, 11.2 ps at FF | the same |
| source-to-divided skew (`lane_clk` to `lane_half_clk` at exchanging flops) | 80 ps | within 14.7 ps at SS | the same |
| `adc_half_clk` port against the mean capture arrival | within 30 ps | +13.2 ps at SS, +0.6 ps at FF | the same |
| lane's own `core_clk` insertion | (part of the 600 ps below) | 170.5 to 177.7 ps at SS, 97.9 to 109.3 ps at FF | the same |
| top core clock insertion, routed, SS | 600 ps at lane flops, 350 ps at top flops | lane core flops 537.3 to 589.9 ps; top registers mean 529.6 ps (missed, listed); FF: lanes mean 386.7 ps, top 318.9 ps | flat timing, run L |
| core skew through the hierarchy | 100 ps between exchanging top and lane flops | means 529.6 ps (top) and 562.3 ps (lanes) at SS, 318.9 and 386.7 ps at FF; the script's all-register skew counts the enable flops at the tree's root and fails (listed) | flat timing, run L |
| `lms_clk` insertion | 420 ps, within 80 ps of `core_clk` | 529.3 to 560.5 ps at SS (mean 541.0 ps, 11.4 ps from `core_clk`'s top mean; missed, listed); FF 313.5 to 346.2 ps | flat timing, run L |
| clock transition | 60 ps | the top's and the lane's `clocks` checks passed; 26.9 ps at the top (TT) with the flow of `3f3cfbe` | run L; run C |
| top routing, DRC, LVS | clean | routing, DRC and LVS checks passed; the flow of `3f3cfbe`: 0 opens, shorts and rule violations, no violation in the deck's 303 of 1,512 windows (191,120 markers in 19 rules that stock blocks break too, not judged) | run L; run C |
| static IR drop | 0.8% lane, 2.2% top | lane 0.42%; top 1.78% | run A (lane), run C (top) |
| power | none | lane 10.73 mW; top 129.5 mW, the lanes counted with their own runs (TT, bench workload) | run L |
| SLVT share at each level | at most 25% | lane 0% (LVT 58.5%); top 111 cells, 0.5% (LVT 32.8%) | `scripts/check_vt_share.py`, run L |
| lane utilization | plan 54% at placement | 53.9% placed, 61.3% routed (cells without fill); 65.7% routed with the chains in position order | run H; variant `hc2` ([record](runs/cal_lane_scan_order.rst)) |
| channels between lanes | 12 um (plan), lane pitch 91 um | 11.7 um, lane pitch 90.3 um | the top's floorplan |
| die area | lane 6,100 to 6,300 um2, top at most 146,000 um2 | lane 6,198.7 um2 (78.6 x 78.8 um), top 144,639 um2 | sign-off runs |
| cells | about 190,000 placed cells and 8 SRAMs | 186,331 placed cells (8 lanes of 20,219 and the top's 24,579, with 18,605 buffers and 10,681 hold cells; fill, decap and tap apart) and 8 SRAMs | `make size`, run L |
| latency, capture to output FIFO | at most 8 lane cycles | 6 to 7 | `scripts/check_latency.py` |
| crossings against the clock matrix | no unlisted crossing or exception | lane: pass; top: pass (on the crossing report of the top's release run) | sign-off crossings, then `scripts/check_clock_matrix.py` |
| scan chains shift | every chain | 37 of 37 chains, 42,686 flops (the gated `scan_out` ports pass the chains in shift) | `scripts/scan_shift.py`, run L |

The lane misses the requirements' estimate of about 22,000 cells: it has
17,708 cells after synthesis, before scan and timing repair, about 20% under
the estimate with `WEIGHT_WIDTH` at its limit of 15, and is neither padded
nor cut. The routed lane has 20,219 placed cells besides fill, decap and tap
cells. The top has 16,743 synthesized cells of its own against about 14,000.

## Status

Closed: the specification, plan, integration notes, review table and clock
matrix; the bit-exact reference model; the RTL of both levels at full size;
the testbench with twelve runs and its checks of the converter multicycle;
and the lane, which signs off from a clean checkout (`SIGNOFF PASS`, runs H
and L) with its clock insertion, skew and `adc_half_clk` window met, its scan
chains ordered by clock gate group and 1,154 hold cells where it had 3,639
([record](runs/cal_lane_scan_order.rst)). The lanes' views read hold at
their inputs as flat timing does (run H: sign-off -20.5 ps, flat timing
-21.0 ps on the same path), and the views handed off carry the
transition limits of the lane's own sign-off at every input. The hand-off
views build from the routed databases (`make views`). The top signs off from a clean
checkout (`SIGNOFF PASS`, run L), with setup +28.8 ps at SS, hold +7.7 ps
at FF, every transition within its limit, and flat timing met at both
corners.

Open (the misses are rows of `signoff/pending` with their figures):

- The hold margin at the lanes' pins in the global route repair (80 ps)
  stands in for the repair's estimate, which put lane 0's clock pin 59 ps
  early and the weight registers' clock 28 ps late at FF against the
  routed top's extraction (run H). The estimate itself was not corrected.
- The top's synthesis and placement read the lanes' views without limits:
  with them, the placer stops on the lanes' `test_mode` pins (RSZ-2008), at
  60 ps and at the 85.8 ps of the lane's own sign-off
  ([record](runs/cal_top_place_limited.rst)). The tree step and everything
  after it, and the top's sign-off, read the limited views.
- The ECO stage with new cells (`make top-eco`) is not part of `make
  signoff`: its route broke the trunk's spacing
  ([record](runs/cal_top_eco.rst)).
- Top core clock: the top registers are padded to the lanes' core flops
  (mean 529.6 ps against 350 ps at SS in run L), `lms_clk` reaches 529.3
  to 560.5 ps against 420 ps, and flat timing's all-register skew row
  (557.4 ps against 100 ps) counts the enable flops at the tree's root.
  Flat timing reports these rows as open. The wire's resistance, not the
  stage count, sets the trunk's delay; three attempts on the trunk are
  listed in the [record](runs/clean_signoff.rst).
- The last transition repair after global routing gives back setup, and
  no setup repair follows it in that step: in run L it took the flow's
  worst setup from -85.0 to -120.2 ps and its TNS from -0.38 to -1.45 ns.
  The threshold ECO and the clock ECO's setup swaps on the routed top win
  it back by flavour swaps alone (1,845 and 118 cells).
- Realignment can change the delay between channels by one lane cycle
  (review case R16, open by decision).
- No lock-up latch is in the lane's chains: each change of gate group
  meets hold with at most one delay cell.
- `runs/signoff.csv` holds run L's figures, as its `--record` wrote them.
- Two lane mutants (18 and 96) change nothing at the top's ports, which is
  where the bench sees the lane, and top mutant 19 is equivalent (its flop
  has its data input tied to its reset value). They stay alive.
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
and `signoff run --early` at both levels, the four-state reset check, the lane's
flow through global placement with its own checks, the floorplan check, and
each of the project's own checks on a bad input that it must reject.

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
2 hours 29, 10, 18 and 10 minutes, and run L, beside other work, 2 hours
58 minutes.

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
