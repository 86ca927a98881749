Interface specification
=======================

The calibrator turns the decisions of eight SAR-array converters into
calibrated 16-bit samples and keeps the weights that do so up to date by a
sign-data LMS update. It has two levels. ``cal_lane`` serves one channel and
is placed eight times (``u_lane0`` to ``u_lane7``). ``cal_top`` holds the
lanes, the LMS engine with its eight SRAMs, the weight write-back, the output
alignment and the APB4 registers. Everything a testbench needs to check the
design from its ports is given here. The floorplan, the clock trees and the
derivation of sizes and margins are in the design plan.

Parameters
----------

``cal_pkg`` holds the one sizing parameter and the constants derived from it.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``WEIGHT_WIDTH``
     - 15 (12 to 15 accepted)
     - width of a signed weight code
   * - ``WEIGHT_SHIFT``
     - 16 - ``WEIGHT_WIDTH``
     - left shift from a code to output LSBs
   * - ``OUT_FIFO_DEPTH``
     - 16
     - output FIFO entries
   * - ``REC_FIFO_DEPTH``
     - 4
     - record FIFO entries
   * - ``REC_CREDITS``
     - 2
     - records the top buffers per lane
   * - ``FLUSH_CYCLES``
     - 8
     - core cycles that ``out_flush`` is held high
   * - ``START_DELAY``
     - 8
     - core cycles from ``out_start`` rising to ``out_enable`` rising

Sample formation
----------------

Each channel has eight slices. Slice ``s`` gives 13 decisions ``d(s,k)``,
``k`` = 0 to 12, where decision 12 is decided first and carries the largest
weight. A decision of 1 adds its weight and a decision of 0 subtracts it.

Slice ``s`` owns 16 signed weight codes ``w(s,i)`` of ``WEIGHT_WIDTH`` bits:

.. list-table::
   :header-rows: 1

   * - index ``i``
     - term
     - sign input
   * - 0 to 12
     - decision ``k`` = ``i``
     - ``d(s,i)`` of this conversion
   * - 13
     - first memory term
     - decision 12 of slice ``s``'s previous conversion
   * - 14
     - second memory term
     - decision 11 of slice ``s``'s previous conversion
   * - 15
     - offset
     - always +1

With ``t(i)`` = +1 for a sign input of 1 and -1 for 0, the sample is

``sample = sat16( (sum over i of t(i) * w(s,i)) * 2**WEIGHT_SHIFT )``

where ``sat16`` clamps to -32768 .. 32767. The sum is formed exactly, so no
rounding is needed. A code therefore spans -32768 to 32768 - 2**WEIGHT_SHIFT
output LSBs for every ``WEIGHT_WIDTH`` from 12 to 15, which is the binary
point that keeps a 16-bit full scale.

The previous conversion of slice ``s`` is its conversion in the preceding
half-rate word. The first word after a lane reset uses memory bits of 0.

Nominal weights
~~~~~~~~~~~~~~~

The nominal code of decision weight ``k`` is ``floor(2**(k + WEIGHT_WIDTH - 14))``
(4096 for ``k`` = 12 at ``WEIGHT_WIDTH`` = 14, and 0 for ``k`` below 2 at
``WEIGHT_WIDTH`` = 12). The memory terms and the offset are nominally 0. The
nominal accumulator value of a word is its nominal code placed in the top
``WEIGHT_WIDTH`` bits, with the bits below 0.

Converter interface
-------------------

Every half-rate cycle the converter presents one 121-bit word, which the lane
captures on the rising edge of its half-rate clock:

.. list-table::
   :header-rows: 1

   * - port
     - meaning
   * - ``adc_decision[103:0]``
     - slice ``s`` in bits ``13s`` to ``13s+12``; bit ``13s+k`` is ``d(s,k)``
   * - ``adc_reference[15:0]``
     - signed reference code, valid with ``adc_strobe``
   * - ``adc_strobe``
     - the reference code belongs to slice ``ref_slice``'s conversion in this word
   * - ``adc_half_clk`` (output)
     - the lane's half-rate clock, held low while the lane is in reset

Slice 0 is the oldest sample of a word and slice 7 the newest.

``ref_slice`` is a 3-bit lane counter. It is 0 after a lane reset and
advances by one at every strobe, whether the strobe makes a record or not.
The converter restarts its reference rotation at slice 0 on the first rising
edge of ``adc_half_clk`` after a lane reset, so its first strobe after that
refers to slice 0. Strobes are at least 1,024 half-rate cycles apart in normal
operation, and the first one comes at least 16 half-rate cycles after that
edge. Faster strobes are handled correctly as long as the record FIFO has
room; the others are dropped and counted.

Converter timing
~~~~~~~~~~~~~~~~

The converter changes its word only from 0 to 800 ps after a rising edge of
``adc_half_clk`` at the lane's pin. The lane's input budget counts the same
0 to 800 ps from the mean clock arrival at its capture registers, and keeps
the rest of the 2 ns half-rate cycle for its port buffers, wires, capture
setup and uncertainty. An ``adc_half_clk`` that reaches its pin later than
that mean moves the word later against the budget, and one that reaches it
earlier moves the word into the capture registers' hold time.

The arrival of ``adc_half_clk`` at the lane's pin therefore lies within
30 ps of the mean arrival at the capture registers, early or late, at the
slow and at the fast corner. The window is derived in the design plan from
the port budget of the converter inputs (800 ps outside, 1,140 ps inside)
and from the 30 ps that sign-off allows any port register around that mean
in ASAP7. The lane's clock report (``make lane-clocks``) fails outside
this window.

Lane pipeline and latency
-------------------------

Counted in lane cycles from the capture edge:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - capture register (half rate), previous-conversion bits
   * - 1
     - regroup: slices 0 to 3 in phase 0, slices 4 to 7 in phase 1
   * - 2
     - weight select, sign terms, first carry-save levels
   * - 3
     - remaining carry-save levels
   * - 4
     - carry-propagate add
   * - 5
     - scale and saturate, reference error
   * - 6
     - output FIFO and record FIFO write (phase 1 samples: cycle 7)

Phase 0 is the lane cycle whose edge coincides with the capture edge. Sum
unit ``j`` takes slice ``j`` in phase 0 and slice ``j+4`` in phase 1. The
latency from capture to the output FIFO is 6 lane cycles for slices 0 to 3 and
7 for slices 4 to 7, within the limit of 8.

Each output FIFO entry holds four samples, sample 0 (the oldest) in bits
15:0. A word gives two entries: slices 0 to 3, then slices 4 to 7.

Weights and the weight bus
--------------------------

The lane keeps 8 x 16 weight codes in flops. A per-slice valid bit, cleared
by the lane reset, marks a slice whose weights have been loaded. A core reset
leaves the weights and valid bits of a lane as they are, until the reload
replaces them.

The top sends the 16 weights of one slice of one lane as 16 transfers on the
weight bus, one per core cycle at most:

.. list-table::
   :header-rows: 1

   * - lane port
     - direction
     - meaning
   * - ``wt_valid``
     - in
     - one-cycle pulse per weight
   * - ``wt_slice[2:0]``
     - in
     - slice, equal for the 16 transfers
   * - ``wt_index[3:0]``
     - in
     - weight index
   * - ``wt_data[WEIGHT_WIDTH-1:0]``
     - in
     - weight code
   * - ``wt_last``
     - in
     - marks the 16th transfer of the slice
   * - ``wt_credit``
     - out
     - one-cycle pulse when the lane's staging buffer is free again

The bus wires ``wt_slice``, ``wt_index``, ``wt_data`` and ``wt_last`` are
shared by all lanes, and each lane has its own ``wt_valid`` and ``wt_credit``.
The top holds one credit per lane, a whole slice. It spends the credit on the
first transfer of a slice and gets it back with the lane's ``wt_credit``
pulse. Every index 0 to 15 is sent exactly once per slice, in any order, with
``wt_last`` on the final transfer.

In the lane, the transfers fill a staging buffer in the core domain. On the
last one the buffer is handed to the lane domain with a toggle and held. The
lane domain writes all 16 weights of the slice in one lane cycle and sets its
valid bit, then returns the toggle, after which the core side pulses
``wt_credit``. A sample uses either all old or all new weights of its slice:
a sample whose cycle 2 is at or after the write edge uses the new ones.

Records
-------

A record is ``{slice[2:0], error[15:0], decision[12:0], memory[1:0]}``,
34 bits, MSB first as listed. ``decision`` is ``d(ref_slice,12..0)``, and
``memory`` is ``{second, first}`` memory term sign inputs (index 14, 13).
``error = sat16(reference - sample)``, where ``sample`` is the saturated
sample of slice ``ref_slice`` in the strobed word.

A strobe makes a record only when ``cfg_record_enable`` is 1 and the slice's
weights are valid. The record is written to a 4-entry FIFO whose read side
is on the core clock. A record that finds the FIFO full is dropped, and
``sts_drop`` pulses once in the core domain.

Records cross to the top with credits. The lane holds ``REC_CREDITS``
credits (2) after a core reset. It sends a record as a one-cycle
``rec_valid`` pulse with ``rec_data`` when it has a credit and spends the
credit. The top pulses ``rec_credit`` once for each record it moves out of
that lane's buffer. Each record that leaves the lane reaches the LMS engine
exactly once.

While the engine has no other task, the lane's weight bank takes the new
weights of a record's slice 182 to 184 ns after the capture edge of the
strobed word (measured in the testbench's runs). Each of the four crossings on
the way (record, engine queue, hand-off and weight request) can resolve one
destination cycle later than it did there, which adds at most 7 ns, so the
longest time is 191 ns. Words captured after the bank takes the weights use
them.

Output FIFO and alignment
-------------------------

Each lane writes one entry per lane cycle into a 16-entry FIFO whose read
side is on the core clock. Alignment never waits on fill reports:

1. The top holds ``out_flush`` high for ``FLUSH_CYCLES`` core cycles, with
   ``out_start`` and ``out_enable`` low. While the lane sees ``out_flush``
   its write side stops writing, both pointers return to 0 and the error
   flags clear.
2. The top then drops ``out_flush`` and raises ``out_start``, and holds it
   high until the next flush. Each lane starts writing one entry per lane
   cycle once its own synchronizer shows ``out_start`` high and
   ``out_flush`` low.
3. ``START_DELAY`` core cycles after ``out_start`` rises, the top raises
   ``out_enable`` to all lanes in the same core cycle. From the core cycle
   after the lane registers ``out_enable``, the lane pops one entry per core
   cycle and presents it on ``out_data`` with ``out_valid`` high.

Both controls are levels held for several cycles, so a lane clock of the same
period cannot miss them. The depth and the delay follow from the register
counts. ``out_start`` passes the lane's input register and a two-flop
synchronizer, so the first write falls 3 to 4 cycles after the top's register
rises. ``out_enable`` passes the lane's input register, so the first pop falls
``START_DELAY`` + 2 = 10 cycles after it. The first entry's write pointer is
seen by the read side after two to three more cycles, at 6 to 7, which leaves
at least 3 cycles before the first pop. The FIFO then holds 6 to 7 entries in
steady state. The read side sees the write pointer two core edges late, so at
a pop it sees 5 of them, or 4 when ``out_start``'s synchronizer resolves late.
A lane clock that falls behind its phase at the alignment underflows the FIFO
once it is 4 to 5 ns late less the lane edge's place in the core cycle. The
write side sees at most 10 entries through its own synchronizer, so a lane
clock that runs ahead overflows it only at 7 ns plus that place. The stream
therefore holds while a lane clock falls behind its phase at the alignment by
less than 3 ns, or runs ahead of it by less than 7 ns.

A pop from an empty FIFO (underflow) or a write into a full one (overflow)
sets the lane's error flag, seen by the top on ``sts_fifo_error``. Flags are
cleared by ``out_flush``.

The top registers each lane's ``out_data`` and ``out_valid`` and forms the
output register. ``dout_data[64n+16k +: 16]`` is sample ``k`` of lane ``n``.
``dout_valid`` is high only when all eight lanes give an entry in the same
cycle, and ``dout_data`` is zero whenever ``dout_valid`` is low. In steady
state ``dout_valid`` is high in every core cycle, which is 32 samples per core
clock.

The top's alignment control starts an alignment when the stream is enabled,
the reload has finished, every lane is ready and every slice of every lane is
loaded. It stops the stream, sets the sticky ``stream_error`` bit and
aligns again when, while streaming, any lane reports an error, any lane's
``out_valid`` is low, or a lane leaves the ready state. Errors during an
alignment are ignored. Clearing ``stream_enable`` stops the stream without
setting ``stream_error``.

LMS update
----------

SRAM ``n`` (``fakeram7_256x32``) belongs to channel ``n``. Words 0 to 127 hold
the accumulators, word ``16s + i`` for weight ``i`` of slice ``s``. An
accumulator is a signed 32-bit value whose top ``WEIGHT_WIDTH`` bits are the
weight code. Words 128 to 255 hold the last-good copy.

For a record of slice ``s`` from lane ``n``, with ``mu`` from ``CTRL``:

``delta = (error * 2**16) >> mu`` (an arithmetic shift, with the sum below formed in 33 bits)

``acc(s,i) = sat32(acc(s,i) + t(i) * delta)`` for ``i`` = 0 to 15

with ``t(i)`` from the record's decisions and memory bits as in sample
formation, and ``t(15)`` = +1. Then the 16 new weight codes of slice ``s`` are
sent to lane ``n``. A record uses ``mu`` as ``CTRL`` holds it when the engine
takes the record. Records are applied in the order in which they enter the
engine queue. The top takes records from the lanes' buffers round robin,
lowest lane first after reset.

Last-good copy and reload
~~~~~~~~~~~~~~~~~~~~~~~~~

A last-good word is ``{acc[31:16], check[15:0]}`` with
``check = acc[31:16] ^ 16'hA5C3 ^ {9'b0, word[6:0]}``, where ``word`` is the
accumulator's index 0 to 127. The ``SAVE`` command writes the last-good copy
of every accumulator of all eight SRAMs. It first writes copy word 127 with a
failing check, then the copy in word order, so word 127 is written last and a
``SAVE`` that a core reset cuts short leaves a copy that fails.

After a core reset the engine reloads each SRAM. It first reads the whole
last-good copy of a channel. If every word of the copy passes its check, each
accumulator becomes ``{acc[31:16], 16'h0000}`` from the copy. Otherwise every
accumulator of that channel becomes its nominal value and the channel's bit in
``ERRORS.nominal`` is set. A damaged copy is replaced as a whole because a
partly valid copy of random contents would pass some words by chance. The
copy itself is left as it is, so later reloads also take nominal values
until a ``SAVE``. Then the
engine sends all 128 weights to every lane, lane 0 first, slice 0 first.

When a lane leaves a reset of its own while the core runs, the top sends that
lane's 128 weights again from the accumulators.

Weights addressed to a lane that is in reset, as the top sees it, are
discarded and taken as accepted, and the lane's credit is restored. The
resend after that lane's reset replaces them.

Engine order
~~~~~~~~~~~~

The engine does one task at a time and never interrupts one. Between tasks
it takes, in this order: the reload after a core reset, an APB window access,
a ``SAVE`` command, a pending lane resend (lowest lane first), then the next
record. So an APB access that arrives during a record waits until that
record's SRAM writes are done, and a ``SAVE`` written during the reload runs
after it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domains
     - alone, it does
   * - ``lane_rst_n`` (``laneN_rst_n``)
     - lane, lane half-rate
     - stops ``adc_half_clk`` low, clears the lane's pipeline, FIFOs, valid
       bits and ``ref_slice``. The top sees the lane not ready, discards
       weights for it, stops the stream if it was running, and after the
       release resends the lane's weights and aligns again. Records in the
       lane's pipeline and record FIFO are lost; records that the top holds
       are applied
   * - ``core_rst_n``
     - core, lms
     - clears the top's core and lms logic and the core side of every
       crossing, then reloads the SRAMs and resends every weight. Lanes keep
       their weights until replaced
   * - ``apb_rst_n``
     - APB
     - clears the APB slave and its half of the APB crossing. Registers,
       which live in the core domain, keep their values. A window access
       that the reset cuts short may or may not be done

The core clock keeps running through a core reset, so ``dout_valid`` is low
and ``dout_data`` is zero from the first core edge after ``core_rst_n`` falls
until the stream aligns again. The lane clocks stop while their lane is held
in reset, which leaves the lane-side registers as they were until the
release. The APB slave answers a transfer whose setup phase fell while its
own reset was still being released, taking it in its access phase.

Resets assert asynchronously and release synchronously. The half-rate clock
starts before the lane domains leave reset, the half-rate domain is released
before the lane domain, and the lms domain before the core domain. Both halves
of every crossing reset together: each side takes the other side's reset
through its own synchronizer. The core side of the lane crossings takes the
lane reset, and the core side of the APB crossing takes the APB reset,
through a plain two-flop synchronizer, so there they assert two core edges
late, on an edge. The lane side of the lane crossings and the APB side of
the APB crossing take the core reset through a reset synchronizer with
asynchronous clear, which holds a core reset of any length, and one more
register of their own clock, so there it asserts one or two edges late, on
an edge, and releases three edges after the core reset that they take. A
toggle that a reset makes on one side reaches the far side no earlier than
the far side sees that reset. While the far side is in reset the near side
accepts no transfer, and the alignment treats a lane in reset as not ready.

The APB side sees the core in reset from the second ``apb_clk`` edge after
``core_rst_n`` falls at the latest. An APB access whose setup phase falls
while the APB side sees the core in reset ends with ``pslverr`` in its first
access cycle. One that is waiting, or in its setup phase, when
``core_rst_n`` falls ends by the fourth ``apb_clk`` edge after the fall,
with ``pslverr``, or with the register's value if the core answered it
before the reset.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``lane_clk``
     - in
     -
     - 1.0 GHz from the converter
   * - ``lane_rst_n``
     - in
     -
     - lane reset, active low
   * - ``adc_decision[103:0]``, ``adc_reference[15:0]``, ``adc_strobe``
     - in
     - ``lane_half_clk``
     - converter word
   * - ``adc_half_clk``
     - out
     -
     - half-rate clock to the converter
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - core clock and reset
   * - ``out_data[63:0]``, ``out_valid``
     - out
     - ``core_clk``
     - popped entry
   * - ``out_enable``, ``out_flush``, ``out_start``
     - in
     - ``core_clk``
     - alignment controls
   * - ``rec_data[33:0]``, ``rec_valid``
     - out
     - ``core_clk``
     - record transfer
   * - ``rec_credit``
     - in
     - ``core_clk``
     - record credit return
   * - ``wt_*``
     - in
     - ``core_clk``
     - weight bus
   * - ``wt_credit``
     - out
     - ``core_clk``
     - weight credit return
   * - ``cfg_record_enable``
     - in
     - ``core_clk``
     - records are made when 1
   * - ``sts_ready``
     - out
     - ``core_clk``
     - the lane domain is out of reset
   * - ``sts_loaded[7:0]``
     - out
     - ``core_clk``
     - slice weight valid bits
   * - ``sts_drop``
     - out
     - ``core_clk``
     - one pulse per dropped record
   * - ``sts_fifo_error``
     - out
     - ``core_clk``
     - output FIFO over- or underflow since the last flush
   * - ``scan_enable``, ``test_mode``, ``scan_in[3:0]``
     - in
     -
     - scan controls and chain inputs
   * - ``scan_out[3:0]``
     - out
     -
     - chain outputs

Every lane port on the core clock is registered inside the lane.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``laneN_clk``, ``laneN_rst_n`` (N = 0 to 7)
     - in
     -
     - lane clock and reset
   * - ``laneN_adc_decision[103:0]``, ``laneN_adc_reference[15:0]``, ``laneN_adc_strobe``
     - in
     - ``laneN_half_clk``
     - converter word of channel N
   * - ``laneN_adc_half_clk``
     - out
     -
     - half-rate clock to converter N
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - core clock and reset
   * - ``apb_clk``, ``apb_rst_n``
     - in
     -
     - APB clock and reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     - in
     - ``apb_clk``
     - APB4 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``apb_clk``
     - APB4 response
   * - ``dout_data[511:0]``, ``dout_valid``
     - out
     - ``core_clk``
     - output stream
   * - ``scan_enable``, ``test_mode``, ``scan_in[36:0]``
     - in
     -
     - scan; chains 4N to 4N+3 belong to lane N, 32 to 36 to the top
   * - ``scan_out[36:0]``
     - out
     -
     - chain outputs

Scan outputs are 0 in the RTL and are connected when the flow stitches the
chains. ``test_mode`` makes every reset synchronizer pass its raw reset, and
``scan_enable`` opens every clock gate, so all flops shift at the scan clock.
Both are 0 in functional operation.

APB registers
-------------

The slave follows APB4. Accesses take three or more APB cycles, because
every register lives in the core domain and each access crosses there and
back. ``pprot`` is ignored. Unmapped addresses read 0 and answer with
``pslverr``. Offsets that are not a multiple of 4 are unmapped. A write with a
strobe other than ``4'b1111`` is ignored and answered with ``pslverr``. A
write to a read-only register is ignored without ``pslverr``. Reserved bits
read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 32'h4341_4C01
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``stream_enable`` (reset 1), bit 1 ``lms_enable`` (reset 0,
       drives every lane's ``cfg_record_enable``), bits 8:4 ``mu`` (reset 12)
   * - 0x008
     - ``CMD``
     - WO
     - bit 0 ``save``, bit 1 ``realign``; writing 1 starts the command, reads 0
   * - 0x00C
     - ``STATUS``
     - RO
     - bit 0 ``streaming``, bit 1 ``reload_busy``, bit 2 ``save_busy``,
       bit 3 ``all_loaded``, bits 15:8 ``lane_ready[7:0]``
   * - 0x010
     - ``ERRORS``
     - W1C
     - bit 0 ``stream_error``, bits 15:8 ``nominal[7:0]``. A core reset
       clears both before the reload sets ``nominal``
   * - 0x014
     - ``DROPS0``
     - RO, a write with ``pstrb`` 4'b1111 clears
     - 8-bit saturating drop counts of lanes 0 to 3, lane 0 in bits 7:0
   * - 0x018
     - ``DROPS1``
     - RO, a write with ``pstrb`` 4'b1111 clears
     - the same for lanes 4 to 7
   * - 0x01C
     - ``LOADED0``
     - RO
     - ``sts_loaded`` of lanes 0 to 3, lane 0 in bits 7:0
   * - 0x020
     - ``LOADED1``
     - RO
     - the same for lanes 4 to 7
   * - 0x024
     - ``WIN_ADDR``
     - RW
     - bits 7:0 word, bits 10:8 channel (reset 0)
   * - 0x028
     - ``WIN_DATA``
     - RW
     - a read returns SRAM word ``WIN_ADDR``, a write writes it

A window access is done by the engine between tasks, as given under engine
order, so ``pready`` stays low until then. A write to an accumulator word
changes that lane's weights only at the next record of that slice or the next
resend. ``realign`` stops the stream and starts a new alignment.

RTL freeze
----------

The RTL of both levels is frozen at commit ``13fed8a``. Later changes to the
design are made by ECO on the implemented databases, or by a new RTL release
that names its commit here.
