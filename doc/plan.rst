Design plan
===========

The calibrator corrects the bit weights and memory errors of an
eight-channel SAR-array receiver. Each channel has its own lane partition,
``cal_lane``, which turns the decisions of eight interleaved slices into
calibrated 16-bit samples with weights held in flops. The top, ``cal_top``,
merges the reference errors of all lanes, updates the accumulators of each
channel by a sign-data LMS step in SRAM and writes the new weights back. The
output is a 512-bit stream of 32 samples per core clock. The design is built
in ASAP7 and closed at 1.0 GHz at the slow corner.

Ports, registers and the behaviour seen at them are specified in the
interface specification. This plan adds the floorplan, the clocking, the
power grid and the budgets, and derives their sizes. Figures marked as
estimates rest on planning numbers and must be replaced by the first
synthesis, placement or routed run.

Units and size
--------------

``cal_lane`` is hardened once and placed eight times as ``u_lane0`` to
``u_lane7`` with no parameter override. ``WEIGHT_WIDTH`` in ``cal_pkg`` is
15, and 12 to 15 are accepted. The plan started at 14. The first synthesis
gave about 14,600 cells a lane at 14 bits in a Yosys and ABC mapping, and
17,708 at 15 bits in the flow's mapping, so 15 is the accepted width nearest
the planned 22,000 cells. Cell counts in the table below are the plan's
estimates. The synthesized counts by unit are in the runs.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - clock
     - cells
   * - lane
     - capture, previous-conversion bits
     - ``lane_half_clk``
     - 600
   * - lane
     - regroup
     - ``lane_clk``
     - 900
   * - lane
     - weight bank, 8 x 16 x ``WEIGHT_WIDTH`` flops, gated per slice
     - ``lane_clk``
     - 4,000
   * - lane
     - sum units (4)
     - ``lane_clk``
     - 12,000
   * - lane
     - reference error and record
     - ``lane_clk``
     - 700
   * - lane
     - output FIFO, 16 x 64 bits
     - ``lane_clk``, ``core_clk``
     - 2,800
   * - lane
     - record FIFO, 4 x 34 bits
     - ``lane_clk``, ``core_clk``
     - 500
   * - lane
     - weight staging
     - ``core_clk``, ``lane_clk``
     - 900
   * - lane
     - divider, synchronizers, status
     - all
     - 300
   * - top
     - record merge
     - ``core_clk``
     - 1,200
   * - top
     - LMS engine
     - ``lms_clk``
     - 2,500
   * - top
     - SRAM wrappers (8)
     - ``lms_clk``
     - 1,200
   * - top
     - weight write-back and reload sequencer
     - ``core_clk``
     - 1,500
   * - top
     - output alignment and output register
     - ``core_clk``
     - 4,500
   * - top
     - APB4 slave and its crossing
     - ``apb_clk``, ``core_clk``
     - 2,500
   * - top
     - divider and reset synchronizers
     - ``core_clk``
     - 200
   * - top
     - port buffers, bus repeaters, SRAM hold buffers (placed by the flow)
     - all
     - 4,500 to 5,000

By the table a lane has about 22,700 cells, against the requirements'
estimate of about 22,000, and the top about 14,000 synthesized cells and
4,500 to 5,000 placed by the flow.

The planned size is now the measured one. The lane misses its estimate of
about 22,000 cells by about 20%: synthesis gives 17,708 cells before scan
insertion and timing repair (the size check of the lane's whole sign-off
run). ``WEIGHT_WIDTH`` is at its limit of 15, so no accepted width brings the
lane closer, and the lane is neither padded nor cut to meet the estimate.
The routed lane of the same run has 22,652 cells besides 22,403 fill and
997 tap cells, 46,052 instances in all, in the flow's final report. Scan,
the clock trees and timing repair make the difference, among them 4,217
repair buffers and 966 clock buffers and inverters. The first routed lane,
since rebuilt, had 22,105 cells (its run record, "Lane routing and the
first sign-off"). The top has 16,743 synthesized cells of its own, 16,759
with its sixteen macros (the size check of the top's whole sign-off run and
``make top-synth``). The locked cell limits are ceilings of twice the
requirements' estimates, 44,000 a lane and 28,000 for the top, which both
levels meet. With eight lanes the design has about 200,000 placed cells
and eight ``fakeram7_256x32`` SRAMs.

The lane's cell area is estimated from its flop count. The lane holds about
4,300 flops: 1,800 in the weight bank, 1,050 in the output FIFO, about 700
in the sum-unit pipeline, 140 in the capture register, 140 in the record
FIFO, 240 in the weight staging buffer and about 230 in port registers and
control. As scan flops (``SDFHx1``, 0.36 um2) they take about 1,570 um2. The
other 18,400 cells average about 0.35 um in width, or 0.094 um2, and take
about 1,730 um2. The lane therefore needs about 3,300 um2 of cells.

Lane pipeline
-------------

The pipeline is fixed in the interface specification, section "Lane pipeline
and latency". Logic is planned at about 300 ps per stage as synthesis
estimates it at the slow corner, which leaves the rest of the 1 ns cycle to
wire delay, clock skew and the register overhead. The planning delays are a
2-to-1 mux or an XOR at 35 ps, a 3:2 carry-save level at 70 ps and an
18-to-19-bit carry-propagate add at about 235 ps. These are estimates, to
be replaced by the timing of the first synthesis.

A sum has 16 signed terms ``+w`` or ``-w``. A negative term is formed as
``~w`` with its ``+1`` collected in one correction row, so a sum unit adds 17
rows. The exact sum of 16 codes of 14 bits needs 18 bits. A Wallace tree of
3:2 levels reduces 17 rows to 2 in six levels (17, 12, 8, 6, 4, 3, 2).

.. list-table::
   :header-rows: 1

   * - cycle
     - logic
     - estimate (ps)
   * - 2
     - weight select (slice ``j`` or ``j+4``), sign XOR, three 3:2 levels
       (17 to 6 rows)
     - 280
   * - 3
     - three 3:2 levels (6 to 2 rows)
     - 210
   * - 4
     - 19-bit carry-propagate add
     - 235
   * - 5
     - scale by ``2**WEIGHT_SHIFT`` (wiring) and saturate to 16 bits
     - 70
   * - 6
     - error of the strobed slice: 4-to-1 select of its sum unit's sample,
       17-bit subtraction from the reference, saturation
     - 320

The 16-operand sum thus takes cycles 2 to 4, which is the depth of three
stages stated in the interface specification. Cycle 2 is the fullest of
the three at about 280 ps.

The error is ``sat16(reference - sat16(sample))``, so it needs the saturated
sample and has a stage of its own in cycle 6. At about 320 ps it is the
fullest stage, just over the planning figure and close to the limit of a
32-bit add and a mux, and is the first path to check after synthesis. If it
fails, the subtraction can be done in each sum unit in cycle 5 from the
unsaturated sum, with ``reference - 32767`` and ``reference + 32768``
prepared earlier for a saturated sample, at a cost of about 400 cells. The
record therefore enters the record FIFO one cycle later than the pipeline
table of the interface specification shows. Records cross to the core clock
asynchronously, so this cycle is not seen at the ports.

The output FIFO is written at the end of cycle 6 (slices 0 to 3) or 7
(slices 4 to 7), within the limit of 8 lane cycles from the capture edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (top name)
     - source
     - period
     - relation
   * - ``lane_clk`` (``lane0_clk`` to ``lane7_clk``)
     - lane port, from the converter
     - 1.0 ns
     - asynchronous in phase to every other clock family
   * - ``lane_half_clk`` (``lane0_half_clk`` to ``lane7_half_clk``)
     - divide by 2 in the lane
     - 2.0 ns
     - generated from ``lane_clk``, timed both ways
   * - ``core_clk``
     - port on the left edge
     - 1.0 ns
     - asynchronous to the lane and APB clocks
   * - ``lms_clk``
     - divide by 4 at the top
     - 4.0 ns
     - generated from ``core_clk``, timed both ways
   * - ``apb_clk``
     - port on the left edge
     - 10.0 ns
     - asynchronous to all

Each divider is a ``cal_clock_gate`` whose enable register passes every
second (lane) or fourth (LMS) edge of its source. The divided clock is
defined by ``create_generated_clock`` on that gate's output. The source
clock's own branch passes a twin ``cal_clock_gate`` with an enable register,
so both branches carry the same cell and the divider adds no delay between
them. A flop divider would leave its clock-to-output delay of about 95 ps
unmatched, which alone exceeds the 80 ps skew limit between the pair.

The twin gate's enable register is cleared by the divider reset and is 1
from the first edge after its release. A register whose reset value equals
its input would be removed by synthesis, and a gate enable tied to 1 passes
no edge in OpenSTA. The whole ``core_clk`` tree, the trunk to the lanes
included, hangs on the top's twin gate, so the gate delay is common to every
core flop.

A clock-gate divider passes the high phase of its source, so
``lane_half_clk`` and ``adc_half_clk`` are high for about 500 ps of every
2 ns, and ``lms_clk`` for about 500 ps of every 4 ns. Every flop uses the
rising edge only. The minimum pulse width of the divided clocks is therefore
that of the source.

In ``scan_shift`` the test enable of every gate is ``scan_enable``, so every
gate passes every edge and all flops shift at the 100 MHz scan clock with no
clock mux.

The crossings between asynchronous clocks and their bounds are listed in
the clock relationship matrix. Between each source clock and its divided
clock there is no exception unless a multicycle path is listed there with
its hold adjustment, its enable and its reason.

Resets
------

Each domain has its own reset port. ``laneN_rst_n`` resets lane N and its
half-rate domain, ``core_rst_n`` the core and LMS domains of the top and the
core side of every lane, and ``apb_rst_n`` the APB slave. Reset synchronizers
assert asynchronously and release synchronously, and their flops stay off
the scan chains, as do the divider enable registers. Only these two kinds of
register use an asynchronous reset. Every other register is reset
synchronously from a synchronizer output, and the weight flops have no
reset.

Each domain is released in a fixed order after its reset port rises. The
divider and its twin are released first, so that the clocks run while the
domains are still in reset. The divided domain is released next, and the
source domain that reads it last. The release of each domain's synchronizer
is the input of the next one, so the order holds at every phase.

.. list-table::
   :header-rows: 1

   * - lane_clk edge after ``lane_rst_n`` rises
     - event
   * - 2
     - divider synchronizer releases the divider and twin enable registers
   * - 4
     - first rising edge of ``lane_half_clk`` and ``adc_half_clk``, first
       edge of the ``lane_clk`` branch
   * - 6
     - half-rate domain leaves reset (two half-rate edges)
   * - 8
     - lane domain leaves reset (two lane edges after the half-rate domain)

.. list-table::
   :header-rows: 1

   * - core_clk edge after ``core_rst_n`` rises
     - event
   * - 2
     - divider synchronizer releases the divider and twin enable registers
   * - 4
     - first edge of the ``core_clk`` branch
   * - 6
     - first edge of ``lms_clk``, then every fourth edge
   * - 10
     - LMS domain leaves reset (two LMS edges)
   * - 12
     - core domain leaves reset, and the reload starts

Every edge count can be one later when the first synchronizer stage goes
metastable. The domains see at least two edges of synchronous reset after
their clocks start.

Both halves of a crossing reset together. Each side takes the other side's
reset through a synchronizer on its own clock and resets its half on either
reset. The lane's core side releases about 3 core cycles after the lane
domain, and ``sts_ready`` rises with it. While the far side is in reset the
near side accepts no transfer, as the interface specification states in
section "Resets".

Converter timing and ``adc_half_clk``
--------------------------------------

The converter launches its word on the rising edge of ``adc_half_clk`` at
the lane's pin, while the input budget counts from the mean clock arrival at
the capture registers. Sign-off has no timing relation between the two, so
an ``adc_half_clk`` that runs ahead of the capture clocks can pass sign-off
and fail input hold in silicon. Three rules close this gap:

1. ``adc_half_clk`` is taken from the divider gate's output. The lane's
   flow places a clock buffer that drives the port as a leaf of the
   ``lane_half_clk`` tree, at the end of the capture registers' branch.
2. A project timing check holds the arrival of ``adc_half_clk`` at its port
   within 30 ps of the mean clock arrival at the capture registers, at SS
   and at FF, on the routed lane. The window is the 30 ps spread around the
   mean that sign-off's clock check allows port registers in ASAP7.
3. The lane's constraints set the minimum input delay of the converter
   inputs to -30 ps, so that hold repair covers an ``adc_half_clk`` that
   leads by the full window. The maximum input delay keeps its budget
   (see "Port budgets"), and the 30 ps of a late ``adc_half_clk`` come out
   of a setup margin of about 1 ns.

The check runs after the clock tree of the lane is built.

Floorplan
---------

The outline is an L drawn as a polygon die. The bottom leg holds the eight
lanes side by side, lane 0 at the left, each with R0 orientation and its
converter pins facing the die's bottom edge. The left leg rises above lane 0
and the channel beside it. It holds the SRAMs, the LMS engine, the record
merge, the weight write-back, the APB slave at the left edge and the output
register along the notch's inner vertical edge. The notch above lanes 1 to 7
holds the down-converter.

Lane outline
~~~~~~~~~~~~

At 54% utilization the lane's 3,300 um2 of cells need 6,110 um2 of core. A
square core of 290 rows of 0.27 um and 1,450 sites of 0.054 um is 78.3 um on
each side, 6,131 um2, for 53.8% utilization. With a margin of 0.35 um on
each side the lane outline is 79 x 79 um. The utilization will be set again
from the first synthesized cell area.

Lane pins are on M5. The bottom edge has the 121 converter inputs,
``lane_clk``, ``lane_rst_n`` and ``adc_half_clk``, 124 pins in 79 um. The top
edge has the 152 core-domain, scan and test pins. The lane's core-domain
registers stand in a band along its top edge, near these pins.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derived from
   * - lane outline
     - 79 x 79 um
     - 3,300 um2 of cells at 54%
   * - channel between lanes
     - 12 um, lane pitch 91 um
     - the turn into the left leg (below), equal for all channels
   * - strip below the lanes
     - 5 um
     - one row of port buffers per lane (124 x ``BUFx4``, 13 um2) and the
       pin access from the die edge
   * - strip above the lanes
     - 10 um
     - 99 wires on M4 (below), the core clock trunk and its buffers
   * - bottom leg
     - 718 x 94 um
     - 8 x 79 + 7 x 12 + 2 um of edge margin, and 5 + 79 + 10 um
   * - left leg above the bottom leg
     - 92 x 110 um
     - lane 0 and its channel (91 um) and 1 um of margin, the SRAM rows
   * - bounding box
     - 718 x 204 um
     -
   * - die area
     - 77,600 um2
     -

Each channel holds bus repeaters, the top's straps and the via stacks that
take the buses from M6 down to the repeaters. Repeater area is small
(at most about 880 ``BUFx4`` in a channel, 90 um2 of 948 um2). The channels
are kept at the limit of 12 um because the channel between lanes 0 and 1 is
part of the turn of the output and record buses into the left leg, and all
channels are equal so that the trunk taps, the straps and the bus repeaters
repeat at one lane pitch.

Left leg
~~~~~~~~

The eight SRAMs (8.36 x 42 um each, pins on one long edge on M4) stand in
two rows of four, and each row holds two pairs. The two SRAMs of a pair
face each other, one mirrored (MY) and one in R0, across a 12 um channel
that holds their wrappers, the LMS logic of those two channels and the hold
buffers at the pins. A pair is 28.7 um wide, and a row with a 2 um gap
between its pairs is 59.4 um wide. Each SRAM input takes up
to five hold buffers, about 210 buffers per SRAM.

.. list-table::
   :header-rows: 1

   * - content of the left leg
     - area (um2)
   * - 8 SRAMs with a 2 um halo (12.4 x 46 um each)
     - 4,550
   * - synthesized top logic, 14,000 cells at 0.145 um2
     - 2,030
   * - SRAM hold buffers, 1,680 cells
     - 120
   * - left-edge and notch-edge port buffers, 681 cells
     - 70
   * - cells at 54% utilization
     - 4,100
   * - total, against 10,120 um2 of leg
     - 8,650

Two rows of SRAMs take 92 um of the leg's height. The band of 18 um below
them, above the upper strip, holds the record merge, the weight write-back
and the top's end of the lane buses, where those buses arrive. The output
register is a column about 10 um wide along the notch edge, and the APB
slave a column about 6 um wide along the left edge. The estimate leaves
about 15% of the leg free, so a top that grows by more than about 790 um2 of
cells (about 5,400 cells) needs a taller left leg.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
     - layer
   * - bottom, under lane N
     - ``laneN_adc_*``, ``laneN_clk``, ``laneN_rst_n``, ``laneN_adc_half_clk``
     - 8 x 124
     - M5
   * - notch inner vertical edge
     - ``dout_data[511:0]``, ``dout_valid``
     - 513
     - M4
   * - left
     - clocks, resets, APB, scan
     - 168
     - M4

The 513 output pins take one M4 track in four along the 110 um edge. Each
of the 1,673 ports has a buffer, which gives the 1,670 port buffers of the
unit table.

Bottom-leg crossing
~~~~~~~~~~~~~~~~~~~

Every top-to-lane signal is registered inside the lane and at the top end,
so no combinational path crosses the bottom leg. The widest cut is at the
channel between lanes 0 and 1, which every wire of lanes 1 to 7 crosses.

.. list-table::
   :header-rows: 1

   * - group
     - per lane
     - common to all lanes
     - wires at the cut
     - layer
   * - ``out_data``, ``out_valid``
     - 65
     -
     - 455
     - M6
   * - ``rec_data``, ``rec_valid``
     - 35
     -
     - 245
     - M6
   * - ``wt_credit``
     - 1
     -
     - 7
     - M6
   * - ``sts_ready``, ``sts_loaded``, ``sts_drop``, ``sts_fifo_error``
     - 11
     -
     - 77
     - M6
   * - ``rec_credit``, ``wt_valid``
     - 2
     -
     - 14
     - M4
   * - ``wt_slice``, ``wt_index``, ``wt_data``, ``wt_last``
     -
     - 22
     - 22
     - M4
   * - ``out_enable``, ``out_flush``, ``out_start``, ``cfg_record_enable``
     -
     - 4
     - 4
     - M4
   * - ``core_rst_n``
     -
     - 1
     - 1
     - M4
   * - ``scan_in``, ``scan_out``, ``scan_enable``, ``test_mode``
     - 8
     - 2
     - 58
     - M4
   * - ``core_clk`` trunk
     -
     - 1
     - 1
     - M6 and M7, five times the minimum width
   * - total
     -
     -
     - 884
     -

The lane outputs (784 wires) take M6 over the lanes, and the lane inputs
and scan wires (99) take M4 in the upper strip. Over the lanes M6 is the
only horizontal layer the top may use, because the lanes route M1 to M5.

.. list-table::
   :header-rows: 1

   * - layer at the cut
     - tracks
     - after straps
     - after the 25% global-route derate
     - wires
     - use
   * - M6 over the 94 um leg, straps at 8.64 um
     - 1,468
     - 1,337
     - 1,003
     - 784
     - 78%
   * - M6, straps at 4.32 um
     - 1,468
     - 1,207
     - 905
     - 784
     - 87%
   * - M4 in the 10 um upper strip
     - 208
     - 208
     - 156
     - 99
     - 63%

A VDD and VSS pair of M6 straps (0.288 um wide, 0.096 um apart) blocks
12 tracks of 0.064 um. The top's M6 straps over the bottom leg are placed at
a pitch of 8.64 um, twice the platform's, which blocks 8.9% of the tracks
instead of 17.8%. The lanes' own drop does not limit this pitch (see
"Power"). Over the left leg the M6 straps keep the 4.32 um pitch.

The buses turn upward into the left leg over lane 0 and the channel beside
it. Over lane 0 only M7 is available, about 1,234 tracks and 840 after
straps and derate. The channel between lanes 0 and 1 adds about 330 usable
tracks on M5 and M7, so the 784 M6 wires turn on about 1,170 usable tracks
(67%).

On M6 a repeater every 180 um (every second channel) gives segments of
2.1 kOhm and 32 fF, about 26 ps of wire and 45 ps of ``BUFx4`` at SS (an
estimate). A hop across the bottom leg (about 650 um) then costs about
260 ps of wire and repeaters. The port budgets allow 300 ps for it, and one
register at each end fits in the 1 ns period.

Power
-----

Lanes have M1 and M2 rails and M5 straps, with their supply pins on M5. The
top has M6 and M7 straps, an M8 and M9 mesh, and joins each lane's M5 straps
from M6. The static drop limit of 3% per rail is divided between the levels,
because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - part of the limit
     - estimated drop
   * - lane
     - 0.8%
     - about 0.2%
   * - top, left leg with 3 mW per SRAM
     - 2.2%
     - about 2.0%

A lane is estimated at about 15 mW at 1 GHz: 4,300 flops with their clock
tree about 10 mW, and 18,400 logic cells at 15% activity about 5 mW. This
estimate must be replaced by the power of the testbench workload. That is
2.4 W/mm2 over the lane, the same density as the eight SRAMs give the left
leg (24 mW in 10,120 um2). At this density the lane's rails drop well under
0.1% between the platform's M5 straps (2.976 um apart), and the M5 straps
fed from M6 every 8.64 um drop about 0.4 mV (0.05%). The sign-off
tool's notes, section "asap7, at 20,000 cells and more", report 0.2% as the
own drop of a hardened block.

The same notes give 1.3% at 1.6 W/mm2 with feed points on the straps under
16 um pads. Scaled to 2.4 W/mm2 that is about 2.0%, within the top's 2.2%.
The top's analysis therefore takes its feed points on the straps at the
chip's bump pitch, not at every strap, and the mesh is densest over the left
leg. The top's M6 and M7 straps over the bottom leg are spaced 8.64 um.

SLVT cells are at most 25% of the cells at each level. The core clock
trunk's LVT or SLVT buffers count in the top's 25%.

Clock trees
-----------

Timing applies a 5% derate to the branches of a clock tree below their
common point. For two branches of about 300 ps this adds about 30 ps to the
skew that timing sees, so each tree is balanced to 50 ps against its limit
of 80 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks (estimate)
     - insertion limit
     - insertion target
     - skew limit
   * - ``lane_clk``
     - 4,000 in the lane
     - 350 ps
     - 230 to 280 ps
     - 80 ps
   * - ``lane_half_clk``
     - 140 and ``adc_half_clk``
     - 420 ps
     - within 40 ps of ``lane_clk`` at exchanging flops
     - 80 ps, and 80 ps to ``lane_clk``
   * - ``core_clk`` at top flops
     - 3,500
     - 350 ps
     - 300 to 350 ps
     - 100 ps through the hierarchy
   * - ``core_clk`` at lane flops
     - 400 per lane
     - 600 ps
     - 330 to 400 ps
     - 100 ps through the hierarchy
   * - ``lms_clk``
     - 1,000 and 8 SRAM clock pins
     - 420 ps
     - 300 to 350 ps
     - 80 ps, and 80 ps to ``core_clk``
   * - ``apb_clk``
     - 300
     - 350 ps
     - under 250 ps
     - 80 ps

The half-rate tree is small, so its branch is padded to the insertion of
the ``lane_clk`` tree at the regroup and capture flops. Both branches start
at one gate each, so the divider adds nothing to the difference.

The core clock enters at the left edge and runs as a trunk through the
upper strip to each lane's ``core_clk`` pin, in LVT buffers. On M6 and M7
the trunk is five times the minimum width (0.16 um), the first wide width
of the layers' width table, at double spacing from M4 to M7. The kit's deck
forbids a width that is an even multiple of the minimum on M6 and M7
(M6.W.3, M7.W.3), so the double width first planned broke it at 16 places
in the first routed top. Inside the lane the core branch to the top band is
estimated at 80 to 120 ps. The trunk is balanced so that every lane pin
sees the same arrival, and the nearer lanes' taps are padded to lane 7's.
Exchanging flops must stay within 100 ps, so the top's registers are padded
to the lane flops' arrival.

The SRAM clock pins are taken off the macro tree and hung on the ``lms_clk``
register tree, so that they arrive with the flops that exchange data with
them.

The stock tree builder did not reach these figures. It put the lanes on a
macro tree of weak wire buffers and padded every register to the lanes'
flops, at 853 to 955 ps at SS, with the enable flops of the core gate so
late that its gating check failed by 619 ps. The built trunk is a balanced
tree of twelve ``BUFx16f`` (three repeaters to the middle of the bottom leg,
then branches of 180, 90 and 45 um), so that each lane pin sees seven
buffers and about 665 um of wire. The two gates at the root are the LVT
``ICGx4``, swapped in by the flow for the wrapper's RVT ``ICGx1``, and the
flops that drive their enables sit with them on the raw clock. The core and
``lms_clk`` register trees are padded at their roots to the lane pins'
arrival plus the lane's own core insertion (162 ps at SS).

On the estimated wires of single width the trunk's stages took 53 to 59 ps
each, of which the wire took about 25 ps, and the lane pins were reached at
528 ps at SS. Single-width or inverter trunks did not change that (inverters
of the same drive gave 526 to 552 ps). At five times the width the wire's
share falls to a few ps, and the tree step estimates the lane pins at
408 ps, so that lane core flops and top registers are planned at about
572 ps at SS, under the specification's 600 ps. The top flops' 300 to
350 ps is not reachable while they are padded to the lanes, since the lane
pins alone take 408 ps.

The router first sent the trunk's left branch around the crowded strip,
down a channel between lanes and back along M6 over lane 1, so lanes 0 to 3
took their core clock 130 to 160 ps after lanes 4 to 7. The trunk's nets
therefore get planned guides after global routing: an M6 run over the lane
bodies, where the top has no other wiring and the grid's M6 straps leave
room, one row of gcells for each level of the trunk so that mirrored nets
get equal wires, and M7 drops at every pin, seven gcells wide to pass
between the M7 straps. The rows are blocked on M6 while the global router
runs and opened for the detailed router, because signal nets routed through
them first left the wide run 79 violations that the detailed router could
not clear.

Each SRAM clock pin takes 25 fF. Two of them on one register leaf slowed
that leaf's flops' clock edges to 71 ps at TT, against the 60 ps limit, so
each SRAM has a clock buffer of its own beside its pin, fed from the input
of the nearest leaf's buffer.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers. The
setup uncertainty is 3% of the period.

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - budget outside
     - left inside
   * - ``laneN_adc_*``
     - ``laneN_half_clk``, 2 ns
     - input 800 ps
     - 1,140 ps for port buffer, wire and capture setup
   * - ``dout_data``, ``dout_valid``
     - ``core_clk``
     - output 500 ps
     - 470 ps for clock-to-output, port buffer and wire
   * - ``apb_p*``
     - ``apb_clk``
     - 5 ns in and out
     - 4,700 ps
   * - lane core-domain ports
     - ``core_clk``
     - 600 ps in and out at the lane pin
     - 370 ps inside the lane

The output register lines the notch edge, so its 470 ps carry about 120 ps
of clock-to-output, buffer and wire (an estimate).

The lane's constraints give its converter inputs the specification's
maximum input delay of 800 ps, the same as the top's ports, and a minimum of
-30 ps, as stated under "Converter timing and ``adc_half_clk``". The top's
port buffer and wire to the lane pin are timed by the top's own sign-off,
which reads the lane's model. In the lane's release run of variant r2 the
converter paths keep at least 644 ps of setup slack at SS (the worst path
of group ``lane_half_clk``), far more than the top's buffer and wire take.

The lane's core-domain budget is set by the longest hop, from a top register
in the left leg to lane 7. Of the 1,000 ps period, 30 ps go to
uncertainty, 100 ps to the skew allowed through the hierarchy, 70 ps to the
top register's clock-to-output and 300 ps to the repeated wire, 500 ps in
all. The lane's constraints set 600 ps of input and output delay on its
core-domain ports, 100 ps more, as margin for the top's side, where the hops
to and from lane 7 are the top's worst setup paths. That leaves 370 ps inside
the lane.

Modes and scan
--------------

The modes are ``func`` and ``scan_shift``. In ``scan_shift``, ``test_mode``
and ``scan_enable`` are 1 by case analysis and every clock is 10 ns. Scan
ports are declared in the RTL with their outputs tied low and are stitched
by the flow. Clock gates are ``ICGx1`` with the test enable on
``scan_enable``, except the two root gates of the top, which the flow makes
``ICGx4``. A chain holds flops of one clock only. A lane chain takes them
one clock gate group at a time (the flops under one gate, or the ungated
flops of the clock), so that neighbours in a chain share their last clock
branch and shift paths need few hold cells; the top's chains follow
position. In ``scan_shift``
the ``lane_clk`` and ``lane_half_clk`` branches pass every edge of
``lane_clk`` and count as one clock.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - lane chains 0 to 2
     - ``lane_clk`` and ``lane_half_clk``
     - about 4,440, 1,500 each
   * - lane chain 3
     - ``core_clk``
     - about 440
   * - top chains 32 to 34
     - ``core_clk``
     - about 3,500
   * - top chain 35
     - ``lms_clk``
     - about 1,000
   * - top chain 36
     - ``apb_clk``
     - about 300

The top's flop counts are estimates. The lane's come from its placed scan
netlist (run record "Lane synthesis and placement"), whose chains hold
1,479, 1,479 and 1,480 flops on ``lane_clk`` and 442 on ``core_clk``. With
the three ``lane_clk`` scan ports of the plan a lane chain is therefore
about 1,500 flops long. A chain never ends on the first stage of a
synchronizer.

Open items
----------

A realignment can change the delay between channels by four samples. The
``out_start`` synchronizers of different lanes settle in 3 or 4 cycles, so
after each alignment a lane's first entry, and with it the lane's four
samples, can lie one entry earlier or later against another lane than after
the previous alignment. The proposed rule marks every sixteenth FIFO entry
from a lane counter that only the lane reset restarts, and gives each lane
its own pop control, so that the top aligns the lanes on the marked entries.
The rule is not yet adopted, and the interface specification does not yet
contain it.

The cell counts and the lane's chain lengths above are measured. Figures
that still rest on planning numbers are the areas, the utilization, the
power and IR drops, the per-stage delays, the repeater delay, the clock
insertion and the top's chain lengths. Each is replaced by its measured
value in the run records.
