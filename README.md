# Mentawai-CAL

Mentawai-CAL is the bit-weight and memory-error calibrator of an eight-channel
SAR-array receiver, in ASAP7 at 1.0 GHz. Each of the eight lane partitions
(`cal_lane`, placed eight times) turns the 13 redundant decisions of eight
interleaved SAR slices into calibrated 16-bit samples, with 16 weights a slice
held in flops. The top (`cal_top`) merges the reference-slice errors of all
lanes, updates 128 accumulators a channel by sign-data LMS in eight
`fakeram7_256x32` SRAMs, writes the weights back and sends a 512-bit stream of
32 samples per core clock. Control is APB4.

![top placement: lanes in the bottom leg, SRAMs in the left leg, the notch empty](runs/pictures/cal_top_place.png)

## Targets and results

Figures come from the runs named in the last column, on commit `427a6cc` or
earlier commits with the same RTL. Nothing is signed off yet: no whole
`signoff run` has been made at either level.

| target (requirements, limits) | limit | measured | run |
|---|---|---|---|
| output throughput | 32,000 samples per 1,000 core cycles | 32,000 | `signoff --only bench`, workload run, both levels |
| bench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass; pass; top 29/30 and 18/20, lane 28/30 and 17/20 | `make ci` function checks |
| crossings, structure (lane) | every crossing listed and built as its scheme | pass | `signoff --only crossings,structure` on the placed lane |
| constraints (early) | sdc, constrained, exceptions, taps | pass at both levels | `signoff --early`, placed lane and synthesized top |
| no unknown control output after reset | none | none from 50 ns on | `scripts/fourstate.py` |
| scan chains shift | every chain | 4 of 4 at the lane; 37 of 37 at the top (42,697 flops, lanes included) | `scripts/scan_shift.py` on the placed lane and the placed top with the lane's netlist |
| weight width | 12 to 15 bits | 15 | first synthesis, [lane record](runs/cal_lane_place.rst) |
| lane cells | about 22,000 | 17,708 synthesized | [lane record](runs/cal_lane_place.rst) |
| top cells of its own | about 14,000 | about 16,900 synthesized | [top record](runs/cal_top_place.rst) |
| lane utilization at start | 54% | 54.1% (53.9% placed) | [lane record](runs/cal_lane_place.rst) |
| placed setup slack at SS, 1 ns paths | no worse than -50 ps | lane +202 ps, top +21 ps | placement records |
| SLVT share at each level | at most 25% | 0% at both levels | `scripts/check_vt_share.py` on the placed lane and top |
| latency, capture to output FIFO | at most 8 lane cycles | 6 to 7 | `scripts/check_latency.py` on the lane's synthesized netlist |
| lane clock insertion at SS, routed | `lane_clk` 350 ps, `lane_half_clk` 420 ps | `lane_clk` 340 to 394 ps (mean 350; the ten divider and reset flops of `u_control` reach 394, over the limit), `lane_half_clk` 319 to 333 ps | `flow/common/report_clocks.tcl` (`make lane-clocks`) on the routed lane |
| lane clock skew at SS, routed | 80 ps a domain, 80 ps between `lane_clk` and `lane_half_clk` at exchanging flops | 53.5, 13.2 and 37.8 ps | the same |
| `adc_half_clk` port against the mean capture arrival | within a stated window | +12.1 ps at SS, -0.9 ps at FF | the same |
| top clock insertion and skew | 350, 420, 600 ps; 80 and 100 ps | open | the top's tree is not built |
| lane routing | no violation | 0 router violations after detailed route, GDS written | lane flow, `6_final` |
| lane setup and hold, every mode and corner, routed | met | setup +130.7 ps; hold -4.2 ps at FF on 3 shift paths | whole `signoff run` of the lane, [record](runs/cal_lane_signoff.rst) |
| lane DRC, LVS, routing, electrical, clocks | clean | pass | the same run |
| lane equivalence, RTL match, structure | pass | pass after the `adc_half_clk` net was renamed; gate simulation fails only the bench's `reset_apb` run, which assumes zeroed SRAMs | last whole `signoff run` of the lane, [record](runs/cal_lane_route.rst) |
| lane power, static IR drop | 0.8% | 10.86 mW, 0.40% | the same run |
| static IR drop at the top | 2.2% | open | not run |
| DRC, LVS, antennas | clean | open | not run |

## Status

Closed: the specification (`doc/interface.rst`), the plan, integration notes,
review table and a first draft of the clock matrix; the bit-exact reference
model; the RTL of both levels at full size; the self-checking testbench with
twelve runs; coverage and mutants at both levels; the lane's crossings and
structure; constraints in both modes at both levels as far as `signoff --early`
judges them; synthesis and placement of both levels within the period at SS.

The lane is routed and streamed to GDS. Its last whole `signoff run` fails
only on 4.2 ps of hold at FF on three shift paths and on the bench's
`reset_apb` run in gate simulation, which assumes zeroed SRAMs; both are in
`signoff/pending`. The first run's loop at `adc_half_clk` is fixed by a
net rename in `post_cts.tcl`, applied by hand to that run's databases and
not yet through a fresh build.

Open, in the order of the work: the lane's last hold misses and the bench's
zeroed-SRAM assumption, the lane's views from the routed database, the top's clock tree,
routing and GDS,
whole `signoff` runs in both modes, flat timing across the hierarchy, and the
project scripts for insertion and skew and the clock matrix against the
crossing report. A trial global route of the placed top
overflows by about 37,000 over lanes 1 to 3, in the bus strip and into the
notch, so the crossing of the bottom leg (review case R10) needs work before
the top is routed. Items that are open by decision are listed in
`signoff/pending`: realignment can change the delay between
channels by one lane cycle (review case R16); lane scan chains hold about
1,480 flops, above the plan's 1,000, with the four lane scan ports the plan
gives; and the locked cell counts differ from the requirements' estimates.

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants`
and `signoff run --early` at both levels, the four-state reset check, the lane's
flow through global placement with its own checks, and the floorplan check.
`make signoff` rebuilds every level from a clean checkout and runs the whole
sign-off.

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
