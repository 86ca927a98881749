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

**The design is not signed off.** The lane signs off (`SIGNOFF PASS`). The
top is routed and has a GDS, and its whole sign-off run fails on the items
listed under "Open" and in `signoff/pending`. No release has been made.

## Targets and results

Figures come from the runs named in the last column. The lane's come from
variant r2 (commit `6f48125`, rebuilt from the base lane's placement), the
top's from variant v6b (the flow as committed in `a3a6a5a` up to its global
route, then a detailed route capped at six passes, finished with the r2
lane's layout), unless a row names another. RTL freeze stands at `ac7cde9`.

| target (requirements, limits) | limit | measured | run |
|---|---|---|---|
| lane sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks passed; the release bars also pass | whole `signoff run -D variant=r2`, and `--release`, [record](runs/cal_lane_clocks.rst) |
| top sign-off | `SIGNOFF PASS` | not signed off: slack, electrical, routing, LVS and DRC fail; 21 checks pass (mutants in a run of their own), and clocks meets its limits (its run failed only on a stale pending row, since removed) | `signoff run --release -D variant=v6b`, stopped before its DRC and mutants ended, and a run of those two with `--only`, [record](runs/cal_top_signoff.rst) |
| output throughput | 32,000 samples per 1,000 core cycles | 32,000 | bench workload run, both levels |
| bench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass; top 99.1% and 98.5%, lane 99.1% and 98.9%; top 29/30 and 18/20, lane 28/30 and 17/20 | `make ci` function checks, the lane's sign-off run and the top's `--only drc,mutants` run on v6b |
| gate simulation | every run from every start | lane: pass on its final netlist; top: 24 of 24 on v6b's final netlist | lane sign-off run; top release run |
| lane setup and hold, every mode and corner, routed | met | setup +129.0 ps at SS, hold +8.7 ps at FF (a converter input, with its -30 ps minimum input delay) | lane sign-off run |
| top setup and hold, routed (lane models) | met | setup -236.2 ps at SS (263 endpoints), -33.3 ps at TT; hold -24.7 ps at FF (7), -11.0 ps at TT (3) | top release run |
| top transitions | 320 ps | 416 pins over at SS, 81 at TT, 38 at FF, worst 583.9 ps | top release run |
| lane clock insertion at SS, routed | `lane_clk` 350 ps, `lane_half_clk` 420 ps | `lane_clk` 280.3 to 299.1 ps, `lane_half_clk` 284.7 to 298.0 ps; FF 168.5 to 183.7 ps | `make lane-clocks` on r2 |
| lane clock skew | 80 ps a domain, 80 ps at exchanging flops | 18.8 ps at SS and 15.1 ps at FF for `lane_clk`; 13.3 ps at exchanging flops | the same |
| `adc_half_clk` port against the mean capture arrival | within 30 ps | +11.7 ps at SS, -1.1 ps at FF | the same |
| top core clock insertion, routed, SS | 600 ps at lane flops, 350 ps at top flops | lane core flops 593.8 to 613.3 ps (eight lanes within 9.3 ps); top registers mean 540.4 ps, latest 617.0 ps | `make flat-timing` on v6b, [record](runs/cal_top_trunk.rst) |
| core skew through the hierarchy | 100 ps between exchanging top and lane flops | means 540.4 (top) and 603.5 ps (lanes) at SS | the same |
| `lms_clk` insertion | 420 ps, within 80 ps of `core_clk` | 529.5 to 570.4 ps at SS | the same |
| clock transition | 60 ps | 38.1 ps at the top | top release run |
| flat timing across the hierarchy | met at SS and FF | SS: setup -236.2 ps, hold +9.1 ps; FF: setup +98.1 ps, hold -25.2 ps on 524 `core_clk` endpoints and -18.3 ps on 4 `lms_clk` endpoints | `make flat-timing` on v6b |
| static IR drop | 0.8% lane, 2.2% top | lane 0.42%, top 1.78% | sign-off runs |
| power | none | lane 10.84 mW, top 129.9 mW (TT, bench workload) | sign-off runs |
| SLVT share at each level | at most 25% | 0% at both levels | `scripts/check_vt_share.py` on both final databases |
| lane utilization | plan 54% at placement | 65.7% routed (cells without fill) | lane sign-off run |
| die area | lane 6,100 to 6,300 um2, top at most 146,000 um2 | lane 6,198.7 um2 (78.6 x 78.8 um), top 144,639 um2 | sign-off runs |
| cells | about 190,000 placed cells and 8 SRAMs | 205,317 placed cells (8 lanes of 22,710 and the top's 23,637; fill, decap and tap apart) and 8 SRAMs | `make size` on r2 and v6b |
| latency, capture to output FIFO | at most 8 lane cycles | 6 to 7 | `scripts/check_latency.py` |
| crossings against the clock matrix | no unlisted crossing or exception | pass at both levels | sign-off crossings, then `scripts/check_clock_matrix.py` |
| scan chains shift | every chain | 37 of 37 chains, 42,686 flops (the gated `scan_out` ports pass the chains in shift) | `scripts/scan_shift.py` on v6b's final netlist with r2's in each lane |
| top routing, DRC, LVS | clean | routing: 94 violations left after six passes, 79 on one trunk net; LVS: 3 shorts from them; DRC: 44 markers, all on the trunk's run over lane 1 (M6/M7 bends, M7 spacing and width, one V6 spacing); the trunk's width breaks no rule elsewhere | top release run and `--only drc,mutants` run, [record](runs/cal_top_trunk.rst) |

The lane misses the requirements' estimate of about 22,000 cells: it has
17,708 cells after synthesis, before scan and timing repair, about 20% under
the estimate with `WEIGHT_WIDTH` at its limit of 15, and is neither padded
nor cut. The routed lane has 22,710 placed cells besides fill, decap and tap
cells. The top has 16,743 synthesized cells of its own against about 14,000.

## Status

Closed: the specification, plan, integration notes, review table and clock
matrix; the bit-exact reference model; the RTL of both levels at full size;
the testbench with twelve runs and its checks of the converter multicycle;
and the lane, which signs off (`SIGNOFF PASS`, release bars included) with
its clock insertion, skew and `adc_half_clk` window met. The hand-off views
build from the routed databases (`make views`).

The top is routed with the lanes' layout merged. Its core trunk is balanced:
all eight lanes' core flops lie within 9.3 ps of each other (130 to 160 ps
apart before), the trunk is five times the minimum width on M6 and M7, and
the clock transition and notch spacing misses are gone. Its sign-off fails
on the items below.

Open (the misses are rows of `signoff/pending` with their figures):

- Top routing, LVS and DRC: the trunk's guides were planned into rows that
  the global router had given to other nets, and the detailed route left 94
  violations, 79 of them on `core_trunk_5_clk` over lane 1, three shorts
  and 44 DRC markers, all at that run. Blocking the rows during global routing (now in the flow) cleared
  them to 24 guides of 15 nets in a global route (v7); that variant has not
  been routed in detail.
- Top timing: the flow skips its repair after global routing, so 263
  endpoints miss setup (-236.2 ps at SS, worst on the synchronized core
  reset from `u_clocks` into `u_align`), 416 pins exceed the transition limit, and 7 shift paths miss hold by up to
  24.7 ps at FF. `make top-eco` repairs them in its session (setup from
  -297.7 to -57.1 ps and 335 pins over the limit to 5 on v5), but its route
  of the changes has not been completed.
- Top core clock: lane core flops reach 613.3 ps against 600 ps, top flops
  are padded to the lanes instead of reaching 350 ps, and `lms_clk` is over
  its 420 ps. At FF the lanes come 74 ps after the top registers in the
  mean, and flat timing misses hold by up to 25.2 ps on 524 endpoints,
  which sign-off with the lanes' models does not see.
- The plan closes the lane's converter inputs with an 850 ps maximum input
  delay, the lane's constraints use 800 ps.
- Realignment can change the delay between channels by one lane cycle
  (review case R16, open by decision).
- The lane carries about 3,600 hold cells, most on shift paths between chain
  neighbours under different clock gates; chain ordering by gate group with
  lock-up latches has not been built.
- The top's converter multicycle is covered by the bench's pin-level check
  in every run; the bound check on the capture registers runs as an extra
  bench of sign-off's coverage and mutant checks, which a release does not
  count.
- The top's placement reads the lanes' models without the input transition
  limit, because the placer's rebuffering of the 21.5 fF `test_mode` pins
  stops (RSZ-2008); the cause is known and not yet fixed.
- `make signoff` has not been run end to end from a clean checkout, and no
  release has been made.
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

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
lane's clock report, the whole sign-off at each level, the clock matrix
check on both crossing reports, flat timing, scan shift, the SLVT share, the
size count and the hand-off views; it fails if any of them fails. It has not
been run end to end. The figures above come from the same steps run one by
one:

    make lane-cts lane-route lane-finish VARIANT=r2 NUM_CORES=4     # from base's placement
    make top-final-views VARIANT=r2 TOP_LANE_VIEWS=$PWD/build/cal_top/lane_views_r2
    make top-cts VARIANT=v6 NUM_CORES=4 TOP_LANE_VIEWS=$PWD/build/cal_top/lane_views_v4   # from base's placement
    make top-grt VARIANT=v6 NUM_CORES=6
    make top-drt VARIANT=v6b NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=5              # from v6's global route
    make top-finish VARIANT=v6b LANE_GDS=$PWD/build/cal_lane/results/asap7/cal_lane/r2/6_final.gds
    signoff run signoff/cal_top.toml --release -D variant=v6b \
      -D lane_views=build/cal_top/lane_views_r2 -D lane_gds=build/cal_lane/results/asap7/cal_lane/r2/6_final.gds

`make views` writes the hand-off views (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC of both modes) of each level into `build/views`, `make
size` counts the placed cells, `make top-eco` repairs the routed top and
routes the changes, and `make flat-timing`, `make lane-clocks` and `make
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
