Integration notes
=================

The calibrator is an L-shaped block that sits between the eight converters
of the receiver and its down-converter. Each converter abuts the bottom edge
under its own lane and sends one 121-bit word per half-rate cycle. The
down-converter sits in the notch above lanes 1 to 7 and takes the 512-bit
output stream from the notch's inner vertical edge. Control is a 32-bit APB4
slave on the left edge. Ports, registers and behaviour are specified in the
interface specification, and sizes and budgets in the design plan. These
notes give what the chip must supply and what it can rely on.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source and relation
   * - ``laneN_clk`` (N = 0 to 7)
     - 1.0 GHz
     - converter N, frequency-locked to ``core_clk`` at any phase
   * - ``core_clk``
     - 1.0 GHz
     - chip clock generator
   * - ``apb_clk``
     - 100 MHz
     - any source, asynchronous to the others
   * - all clock ports in scan shift
     - 100 MHz
     - the tester's scan clock

Each lane clock must have exactly the frequency of ``core_clk`` on average.
After an alignment each output FIFO holds 6 to 7 entries, of which the read
side sees 4 or 5 through its synchronizer, so the stream holds while a lane
clock falls behind its phase at the alignment by less than 3 ns, or runs
ahead of it by less than 7 ns. More wander causes an under- or overflow,
which stops the stream, sets ``ERRORS.stream_error`` and starts a new
alignment.

The divided clocks are made inside the block by clock gates, which pass the
high phase of the source. ``laneN_adc_half_clk`` is therefore high for the
high phase of ``laneN_clk`` (about 500 ps) once every 2 ns. The converter
must use its rising edge only.

In scan shift the chip must drive the scan clock on every clock port,
``laneN_clk`` included, in place of the functional clocks.

``core_clk`` enters at the left edge and reaches the lanes' ``core_clk``
pins through a balanced trunk over the bottom leg. Clock arrivals at the
registers, from the port, measured on the routed design (flat timing of run
P3's routed top, variant base_vt_ck, with its routed lane). Each register's
arrival is taken midway between its early and its late arrival, as the port
budgets count it; the constraints' 5% late derate puts a late arrival about
5% later than the figure here:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS
     - FF
   * - ``core_clk``
     - top
     - mean 547.4 ps, latest 562.4 ps
     - mean 333.6 ps, latest 346.4 ps
   * - ``core_clk``
     - lanes' core flops
     - 550.6 to 585.6 ps
     - 384.1 to 406.7 ps
   * - ``lms_clk``
     - top
     - 542.8 to 567.5 ps
     - 322.2 to 348.1 ps
   * - ``laneN_clk``
     - lane N
     - 270.9 to 300.8 ps
     - 163.8 to 185.1 ps
   * - ``laneN_half_clk``
     - lane N's capture registers
     - 273.8 to 278.5 ps
     - 166.1 to 170.1 ps

The earliest ``core_clk`` registers are the enable and reset flops of the
root gates, on the raw clock beside the port. ``laneN_adc_half_clk`` leaves
the lane within 30 ps of the mean arrival at the capture registers (+18.3 ps
at SS and +5.6 ps at FF, run O's routed lane), and the converter may launch its word up to 30 ps
before that mean.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - domains
     - clock that must run at release
   * - ``laneN_rst_n``
     - lane N and its half-rate domain
     - ``laneN_clk``
   * - ``core_rst_n``
     - core and LMS, and the core side of every lane
     - ``core_clk``
   * - ``apb_rst_n``
     - APB slave
     - ``apb_clk``

Every reset is active low, asserts asynchronously and is released
synchronously inside the block. A reset must be held low for at least 40 ns
(four ``apb_clk`` cycles), because each domain takes the resets of the
domains it exchanges data with through a synchronizer on its own clock, and
``apb_clk`` is the slowest of them. The clock of a domain must run when its
reset is released. A reset can be asserted with its clock stopped.

At power-up all three resets are asserted with the clocks running. They can
be released in any order, because each reset alone is handled, as the
interface specification states in section "Resets". Releasing the lane
resets no later than ``core_rst_n`` avoids a second weight transfer. If
``core_rst_n`` is released first, the reload sends weights to the lanes that
are still in reset, which discard them, and sends them again when each lane
leaves reset.

Inside the block, after ``core_rst_n`` rises the core domain leaves reset
within about 13 core cycles and the reload of the SRAMs starts.
``STATUS.reload_busy`` shows when the reload is done, and
``STATUS.all_loaded`` when every slice of every lane holds weights.

Converter interface
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - timing
   * - ``laneN_adc_decision[103:0]``, ``laneN_adc_reference[15:0]``,
       ``laneN_adc_strobe``
     - in
     - change only from 0 ps to 800 ps after a rising edge of
       ``laneN_adc_half_clk`` at the pin
   * - ``laneN_adc_half_clk``
     - out
     - half-rate clock, rising edge every 2 ns
   * - ``laneN_clk``, ``laneN_rst_n``
     - in
     - lane clock and reset

The input budget counts from the mean clock arrival at the lane's capture
registers. The block holds the arrival of ``laneN_adc_half_clk`` at its pin
within 30 ps of that mean at the slow and fast corners, so the converter can
time its outputs from ``laneN_adc_half_clk`` at the pin. A converter that
changes its outputs less than 0 ps after that edge breaks input hold.

The lane holds ``laneN_adc_half_clk`` low while ``laneN_rst_n`` is low. Its
first rising edge after the release, about 4 ``laneN_clk`` cycles later,
marks the start of the reference rotation. The converter must restart its
rotation at slice 0 on that edge, so its first strobe after a lane reset
refers to slice 0 and each later strobe to the next slice in turn, whether
the lane made a record of the strobe or not. The first strobe must come at
least 16 half-rate cycles after that edge, and strobes must be at least
1,024 half-rate cycles apart in normal operation. The testbench's converter
model follows this convention.

Output to the down-converter
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - timing
   * - ``dout_data[511:0]``, ``dout_valid``
     - out
     - ``core_clk``, change only from 0 ps to 500 ps after the mean clock
       arrival at the output register

The down-converter captures the stream on the next rising edge of
``core_clk``. The output register's clock arrives 532.6 to 554.3 ps after the
``core_clk`` port at SS and 321.8 to 338.5 ps at FF, counted midway between
early and late arrival as the clock table under "Clocks" counts the top's
registers; with the constraints' 5% late derate its latest arrival is
594.2 ps at SS and 361.9 ps at FF (``make top-output-clock`` on run P3's
routed top). It is later than the 350 ps target at SS. The down-converter's
capture registers must be clocked from the same chip clock, with their
arrival matched to the midway arrival of the output
register so that the 500 ps remaining in the cycle cover its setup and the
skew between the two.

``dout_data[64n+16k +: 16]`` is sample ``k`` of channel ``n``, sample 0 the
oldest. ``dout_valid`` is high when all eight lanes give an entry and
``dout_data`` is zero when it is low. In steady state ``dout_valid`` is high
in every core cycle.

The stream stops during an alignment. Alignment happens after reset, when
``CMD.realign`` is written, when any lane leaves a reset of its own, and
after a FIFO error. The delay between channels is fixed from the end of one
alignment to the start of the next. It can change by four samples (one
FIFO entry of one channel) at each new alignment, which is an open item of
the design. Until it is fixed, the down-converter must measure the
delay between channels again after every alignment (``dout_valid`` falling
while the stream is enabled).

Abutment
--------

The converters abut the bottom edge of the bottom leg. The 124 pins of lane
N (its converter word, ``laneN_clk``, ``laneN_rst_n`` and
``laneN_adc_half_clk``) are on M5 in the 79 um under lane N. Lanes stand at a
pitch of 91 um with lane 0 at the left, so the converters must keep that
pitch.

The down-converter abuts the notch's inner vertical edge, which carries the
513 output pins on M4 over 110 um, and the top edge of the bottom leg over
lanes 1 to 7, which carries no pins. The block routes signals up to M7 and
has its supply mesh on M8 and M9, so the chip must not route over it.

Clock, reset, APB and scan ports are on the left edge on M4.

Power
-----

The block's supply pins are on the M9 layer of its mesh. Its static drop limit of 3% per
rail is divided as 0.8% inside each lane and 2.2% at the top. The top's
analysis takes its feed points on the straps at the chip's bump pitch. The
chip must therefore place supply bumps over the block at that pitch,
densest over the left leg, where the SRAMs draw about 2.4 W/mm2.

Measured in the sign-off runs of the release build (lane base, top
base_vt), at TT with the activity of the bench's sustained workload:

.. list-table::
   :header-rows: 1

   * - level
     - power
     - static drop
   * - ``cal_lane``, each
     - 10.84 mW
     - 0.42% (limit 0.8%)
   * - ``cal_top``
     - 130.3 mW, of which sign-off puts 117.1 mW in the macros (the SRAMs
       and the lanes' models)
     - 1.78% (limit 2.2%)

The SRAM's model is typical only, so its share of the top's figure is an
estimate.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``scan_enable``
     - 1 for shift, opens every clock gate
   * - ``test_mode``
     - 1 in test, makes every reset synchronizer pass its raw reset
   * - ``scan_in[36:0]``, ``scan_out[36:0]``
     - chains 4N to 4N+3 in lane N, chains 32 to 36 in the top

Both controls must be 0 in functional operation. The chains are stitched by
the flow, and ``scan_out`` is 0 in the RTL. In the layout every ``scan_out``
port is driven through an AND with ``scan_enable``, so that it stays 0
outside shift as in the RTL and carries no timing in functional operation. Chains 4N to 4N+2 run on
``laneN_clk``, 4N+3 and 32 to 34 on ``core_clk``, 35 on the LMS clock and 36
on ``apb_clk``. Shift is timed at 100 MHz. Capture at speed is not a mode of
the block and is not timed.

Hand-off views
--------------

``make views`` builds these views from the routed database of each level
into ``build/views/cal_lane`` and ``build/views/cal_top``, with a manifest
that names each file's source database and corner.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - layout of ``cal_top`` with the eight lanes' layout merged, and of
       ``cal_lane``
   * - LEF
     - abstract of ``cal_top`` and of ``cal_lane``
   * - Liberty
     - timing model at SS, TT and FF, each written in a session with only
       its corner loaded
   * - netlist
     - Verilog netlist with scan stitched
   * - SPEF
     - parasitics of each level, from the platform's extraction rules, which
       have one process corner, so the same file serves every corner
   * - SDC
     - constraints for ``func`` and ``scan_shift``
   * - clock matrix
     - the relationship matrix of the five clocks

The SRAM has a typical view only, which serves every corner, so the top's
models and every figure that times the SRAMs are estimates. The constraints
source the sign-off tool's ``sdc.tcl`` for the procedure that gives port
budgets from the mean clock arrival at the port registers, so a user of the
SDC needs that file or an equal procedure.

The Liberty views are written from constraints without a driving cell on
the clock ports, so that the port's driver is not counted into every arc.
Their checks are tables over the transitions at the clock pin and at the
data pin, which end at 60 ps at the data pin, beyond which a reader would
extrapolate them, so the lane's handed-off models limit the transition at
each data input to 60 ps, and at the clock pins to 80 ps. The mode inputs
``test_mode`` and ``scan_enable``, which the constraints hold by case
analysis, have no arc or check in the models; they carry the transition
that the lane's own sign-off gives them from its ``BUFx4`` driver, but not
less than 60 ps (85.8 ps at ``test_mode`` at SS, where it reaches twelve
cells of the lane without an input buffer). The top's flow from its tree
step on and the top's sign-off read these models, and the top holds its
nets into the lanes to the limits. The top's synthesis and placement read
models without the limits, because the placer's rebuffering found no
solution for the 21.5 fF of the lanes' ``test_mode`` pin with the buffers
it keeps after pruning (RSZ-2008), at 60 ps and at 85.8 ps.
Without the limit, a 291 ps transition at a lane's weight input
made the lane's input hold buffer take 173 ps at SS, and flat timing missed
setup there by 145.7 ps (35.4 ps with the limit) while the top's own
timing, with the views, was met.
The design is signed off only when the sign-off run passes at every level,
and the README states the status of the views handed off.
