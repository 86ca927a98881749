# Mentawai-CAL

Mentawai-CAL is the bit-weight and memory-error calibrator of an eight-channel
SAR-array receiver, in ASAP7 at 1.0 GHz. Each of the eight lane partitions
(`cal_lane`, placed eight times) turns the 13 redundant decisions of eight
interleaved SAR slices into calibrated 16-bit samples, with 16 weights a slice
held in flops. The top (`cal_top`) merges the reference-slice errors of all
lanes, updates 128 accumulators a channel by sign-data LMS in eight
`fakeram7_256x32` SRAMs, writes the weights back and sends a 512-bit stream of
32 samples per core clock. Control is APB4.

![routed top, variant v6b, with the lanes' layout merged: lanes in the bottom leg, SRAMs in the left leg, the core trunk in red, the notch empty](runs/pictures/cal_top_routed.png)

**The design is not signed off.** The lane signs off (`SIGNOFF PASS`, with
the release bars) from a clean checkout. The top is built by the same run
through its global route and repair, and its detailed route had not
ended when this README was written, so its sign-off has not been run. The
last whole sign-off run of the top (variant v6b) fails on slack,
electrical, routing, LVS and DRC.

## Release build

The release build is `make signoff` in a clean checkout of commit `3be049c`,
with `build/` empty ([record](runs/release.rst)). Release 1.0 is to be made
from it, with the items under "Open" listed; it has not been marked yet,
because the build's top was still in its detailed route.

## Targets and results

Figures come from the runs named in the last column. "Release build" is the
run above (lane variant `base`, top variant `base_vt`, commit `3be049c`).
Older figures of the top come from variant v6b, routed with the flow of
commit `a3a6a5a` and the same lane, signed off at commit `3e3eac5`
([record](runs/cal_top_signoff.rst)), and from the repair trials of commits
`8753ce8` and `e5086a4` ([record](runs/cal_top_repair.rst)). RTL freeze
stands at `ac7cde9`.

| target (requirements, limits) | limit | measured | run |
|---|---|---|---|
| lane sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks passed; `--release`: `SIGNOFF PASS`, 28 passed, record within its bars | release build, `make lane-signoff SIGNOFF_FLAGS=--record` and `signoff run --release` |
| top sign-off | `SIGNOFF PASS` | not signed off. Release build: routed globally with no overflow (696 mm of wire), detailed route in its seventh pass with 49 violations left after the fifth and sixth; no sign-off run yet. v6b: slack, electrical, routing, LVS and DRC fail, 21 checks pass | release build's logs; v6b run, [record](runs/cal_top_signoff.rst) |
| output throughput | 32,000 samples per 1,000 core cycles | 32,000 | bench workload run, both levels, release build |
| bench, coverage | pass; 90% lines and branches | pass; lane 99.1% lines and 98.9% branches; top 99.1% and 98.5% (v6b run) | lane sign-off run of the release build |
| mutants | 26 of 30 and 14 of 20 control | lane 29 of 30 and 19 of 20, top 29 of 30 and 20 of 20 (bench of `51d010c`); 28/30 and 17/20 for the lane with the bench of `3be049c` | `signoff run --only mutants` at both levels, and the release build's lane run |
| gate simulation | every run from every start | lane 24 of 24 on its final netlist; top 24 of 24 on v6b's | lane sign-off run of the release build, v6b run |
| lane setup and hold, every mode and corner, routed | met | setup +129.0 ps at SS, hold +8.7 ps at FF (a converter input in `scan_shift`, with its -30 ps minimum input delay) | lane sign-off run of the release build |
| top setup and hold, routed (lane models) | met | v6b: setup -236.2 ps at SS (263 endpoints), -33.3 ps at TT; hold -24.7 ps at FF (7), -11.0 ps at TT (3) | v6b run |
| top timing at global route (flow mode, both corners, lane models) | met | release build: setup -55.1 ps (lane 7's weight inputs) after the last transition repair, +0.4 ps before it; hold +9.3 ps; 768 cells added. v9b (`e5086a4`): -10.3 ps and +15.0 ps | repair in the global route step, [record](runs/cal_top_repair.rst) |
| top setup and hold after detailed routing, flow mode with extraction | met | v9b, threshold ECO (`make top-vt-eco`): setup -141.1 to -86.7 ps, TNS -7.40 to -0.13 ns; hold -13.8 ps | v9b_vt at `e5086a4`, [record](runs/cal_top_repair.rst) |
| top transitions | 320 ps | v6b: 416 pins over at SS, 81 at TT, 38 at FF, worst 583.9 ps; none over in the repair session of v9b or of the release build | v6b run; repair logs |
| lane clock insertion at SS, routed | `lane_clk` 350 ps, `lane_half_clk` 420 ps | `lane_clk` 280.3 to 299.1 ps, `lane_half_clk` 284.7 to 298.0 ps; FF 168.5 to 183.7 ps and 174.3 to 188.0 ps | `make lane-clocks` in the release build, [record](runs/cal_lane_clocks.rst) |
| lane clock skew | 80 ps a domain, 80 ps at exchanging flops | `lane_clk` 18.8 ps at SS and 15.1 ps at FF; 13.3 ps at exchanging flops at SS, 14.9 ps at FF | the same |
| source-to-divided skew (`lane_clk` to `lane_half_clk` at exchanging flops) | 80 ps | within 13.3 ps at SS (means 290.8 and 290.7 ps) | the same |
| `adc_half_clk` port against the mean capture arrival | within 30 ps | +11.7 ps at SS, -1.1 ps at FF | the same |
| lane's own `core_clk` insertion | (part of the 600 ps below) | 170.6 to 180.6 ps at SS, 98.4 to 110.4 ps at FF | the same |
| top core clock insertion, routed, SS | 600 ps at lane flops, 350 ps at top flops | v6b: lane core flops 593.8 to 613.3 ps (eight lanes within 9.3 ps); top registers mean 540.4 ps, latest 617.0 ps | `make flat-timing` on v6b, [record](runs/cal_top_trunk.rst) |
| core skew through the hierarchy | 100 ps between exchanging top and lane flops | v6b: means 540.4 (top) and 603.5 ps (lanes) at SS | the same |
| `lms_clk` insertion | 420 ps, within 80 ps of `core_clk` | v6b: 529.5 to 570.4 ps at SS | the same |
| clock transition | 60 ps | v6b: 38.1 ps at the top | v6b run |
| flat timing across the hierarchy | met at SS and FF | v6b: SS setup -236.2 ps, hold +9.1 ps; FF setup +98.1 ps, hold -32.5 ps with the port budgets of commit `6898f0e` | `make flat-timing` on v6b, [record](runs/cal_top_flat.rst) |
| static IR drop | 0.8% lane, 2.2% top | lane 0.42%; top 1.78% (v6b) | sign-off runs |
| power | none | lane 10.84 mW; top 129.9 mW (v6b) (TT, bench workload) | sign-off runs |
| SLVT share at each level | at most 25% | lane 0%; top 0% (v6b) | `scripts/check_vt_share.py` on the final databases |
| lane utilization | plan 54% at placement | 53.9% placed, 65.7% routed (cells without fill) | lane sign-off run of the release build |
| channels between lanes | 12 um (plan), lane pitch 91 um | 11.7 um, lane pitch 90.3 um | the top's floorplan |
| die area | lane 6,100 to 6,300 um2, top at most 146,000 um2 | lane 6,198.7 um2 (78.6 x 78.8 um), top 144,639 um2 | sign-off runs |
| cells | about 190,000 placed cells and 8 SRAMs | 205,317 placed cells (8 lanes of 22,710 and the top's 23,637 in v6b; fill, decap and tap apart) and 8 SRAMs | `make size` |
| latency, capture to output FIFO | at most 8 lane cycles | 6 to 7 | `scripts/check_latency.py` |
| crossings against the clock matrix | no unlisted crossing or exception | lane: pass; top: pass (v6b) | sign-off crossings, then `scripts/check_clock_matrix.py` |
| scan chains shift | every chain | 37 of 37 chains, 42,686 flops, on v6b's final netlist with the lane's in each lane | `scripts/scan_shift.py` |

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
`make signoff` builds both levels from a clean checkout and runs every
check, and the hand-off views build from the routed databases (`make
views`).

Open (the misses are rows of `signoff/pending` with their figures):

- The top's release build: its detailed route, finish, threshold ECO and
  sign-off had not ended when this README was written. The top's status
  therefore rests on v6b's whole run and on the routed v9b, whose detailed
  route ended with no violation (eight passes) and whose sign-off run was
  lost with the machine that ran it.
- Top timing: the last transition repair after global routing gives back
  setup on the far lanes' weight bus (+0.4 to -55.1 ps in the release
  build); after detailed routing and the threshold ECO, v9b_vt missed setup
  by 86.7 ps on lane 7's outputs into `u_align` and `u_merge`, and hold by
  13.8 ps at FF. No ECO with new cells has been routed.
- Top core clock: lane core flops reach 613.3 ps against 600 ps, top flops
  are padded to the lanes instead of reaching 350 ps, and `lms_clk` is over
  its 420 ps (v6b). The trunk is LVT; the wire's resistance, not the stage
  count, sets its delay.
- Realignment can change the delay between channels by one lane cycle
  (review case R16, open by decision).
- The lane carries about 3,600 hold cells, most on shift paths between chain
  neighbours under different clock gates; chain ordering by gate group with
  lock-up latches has not been built.
- Two lane mutants (18 and 96) change nothing at the top's ports, which is
  where the bench sees the lane, and top mutant 19 is equivalent (its flop
  has its data input tied to its reset value). They stay alive.
- The top's converter multicycle is covered by the bench's pin-level check
  in every run; the bound check on the capture registers runs as an extra
  bench of sign-off's coverage and mutant checks, which a release does not
  count.
- The top's placement reads the lanes' models without the input transition
  limit, because the placer's rebuffering of the 21.5 fF `test_mode` pins
  stops (RSZ-2008); the tree step and everything after it read the limited
  models.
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
routed top by threshold swaps (`make top-vt-eco`, variant `base_vt`), and
runs the lane's clock report, both levels' whole sign-off, the clock matrix
check on both crossing reports, flat timing, scan shift, the SLVT share,
the size count and the hand-off views. It fails if any of them fails.
`SIGNOFF_FLAGS` is optional; with `--record` each sign-off run adds its row
to `runs/signoff.csv`.

`make views` writes the hand-off views (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC of both modes) of each level into `build/views`, `make
size` counts the placed cells, and `make flat-timing`, `make lane-clocks`,
`make top-grt-repair`, `make top-vt-eco`, `make top-eco` and `make
top-picture-gds` run those steps alone.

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
