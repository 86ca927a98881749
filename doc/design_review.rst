Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case
and led to a change of the plan or the specification. Findings R1 to R13
come from that review. R14 to R17 come from a second review, made after the
interface specification was written. A test or run marked "to be run" does
not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - With 8 entries and a start that waited on fill reports, each output
       FIFO held 6 to 7 entries before the first pop and overflowed at every
       lane and core phase. The stream never held, and a late lane clock made
       the other lanes overflow.
     - serious
     - ``out_flush`` clears both pointers, ``out_start`` starts the writes
       and ``out_enable`` follows after ``START_DELAY`` core cycles. The FIFO
       has 16 entries, and depth and delay are derived in the interface
       specification.
     - Bench runs ``phase`` and ``phase_near``: lane phases spread over the
       cycle, one lane clock started 5 us (3 us) late, ``dout_valid`` held
       once aligned. Pass.
   * - R2
     - With ``rec_valid`` and ``rec_pop`` registered at both ends, a lone
       requesting lane was granted again before its valid fell. One record
       was applied four or five times, and the read pointer passed the write
       pointer.
     - serious
     - Records and weights cross with credits, a valid pulse forward and a
       credit pulse back.
     - Bench runs ``strobes`` (one lane alone, records applied equal
       strobes made, drops counted) and ``record_full`` (bursts into a full
       record FIFO, kept records applied exactly). Pass.
   * - R3
     - A reset of one side of a crossing corrupted the other. A core reset
       alone left output FIFO pointers 13 apart, a lane reset changed three
       Gray bits at once, and an APB or core reset replayed the last command.
     - serious
     - Both halves of each crossing reset together through their own
       synchronizers. The near side refuses transfers while the far side is
       in reset.
     - Bench runs ``reset_lane``, ``reset_core`` and ``reset_apb``, each
       with an APB access in the first cycle after release, no replayed
       command, pointers and records checked. Pass.
   * - R4
     - A synchronously reset divider gave ``lms_clk`` no edge during the core
       reset, so engine and SRAM wrapper flops left reset unknown, and a
       power-up strobe could advance ``ref_slice``.
     - serious
     - Divider enable registers reset asynchronously and release first. Each
       divided domain has its own reset synchronizer and is released before
       its source domain.
     - ``scripts/fourstate.py`` (Icarus, kit cell models): no unknown
       control output from 50 ns on. Pass. It fails on
       ``tests/cases/fourstate_no_reset.patch``.
   * - R5
     - At the first power-up the random last-good copy was reloaded as good
       weights, and a record from a slice without weights could make its
       accumulators unknown.
     - serious
     - Each last-good word has a check field. A failing copy is replaced by
       nominal weights and sets a sticky status bit. Slices without weights
       send no records.
     - Bench run ``reset_core``: a damaged copy reloads nominal weights and
       sets ``ERRORS.nominal``, a saved copy reloads exactly. Pass.
   * - R6
     - The converter runs before the lane leaves reset, so its rotation could
       be at slice 5 when the lane labels the first strobe slice 0, and every
       error was formed against the wrong slice.
     - serious
     - ``adc_half_clk`` is held low during the lane reset and the converter
       restarts at slice 0 on its first edge, as the integration notes and
       the testbench's converter model state.
     - Bench run ``reset_lane``: records after the reset carry slices 1 to
       7 and 0 in turn, as the converter model used them. Pass.
   * - R7
     - Weights were resent only after a core reset, so a lane reset alone
       left the lane uncalibrated for at least 16 us and the stream off, for
       good if its strobes stopped.
     - serious
     - The top resends a lane's 128 weights when that lane leaves a reset of
       its own.
     - Bench run ``reset_lane``: a weight written before the reset arrives
       only with the resend, the stream realigns within 2 us (689 ns
       measured). Pass.
   * - R8
     - A clock mux on both branches left the divider flop's clock-to-output
       delay (89 to 103 ps at SS) between source and divided clock, over the
       80 ps limit before any tree skew.
     - serious
     - Clock-gate dividers with a twin gate on the source branch.
     - ``make lane-clocks`` on the routed lane of ``make signoff`` at
       ``f810cd1`` (run M): the exchanging flops of ``lane_clk`` and
       ``lane_half_clk`` lie within 6.2 ps of each other at SS and
       5.5 ps at FF. Pass. The top's pair ``core_clk`` and ``lms_clk``,
       by flat timing of run M's routed top (variant base_vt_ck, at
       ``cec8771``) at SS: ``core_clk`` top registers at a mean of
       530.3 ps, ``lms_clk`` registers at 527.2 to 557.0 ps (mean
       538.9 ps), within 80 ps of each other; at FF 319.2 ps and 312.1 to
       343.1 ps (mean 323.8 ps).
       Pass for the pair; ``lms_clk``'s insertion is over its own limit
       at SS (see R12).
   * - R9
     - An even IR split left the top short. The SRAMs put 2.4 W/mm2 into the
       left leg, which drops about 2 to 4% at the top.
     - serious
     - 0.8% for the lane and 2.2% for the top, a denser mesh over the left
       leg and feed points at the chip's bump pitch.
     - Lane: whole sign-off run of the release build, static drop 0.42%
       within 0.8%. Top: its sign-off run of the release build (variant
       base_vt), 1.78% within 2.2%. Pass.
   * - R10
     - The bottom-leg crossing was undercounted. With every wire counted it
       fills M6 over the lanes to about 94% after straps and derate.
     - minor
     - Every wire is counted in the plan (884 at the cut beside lane 1).
       Lane outputs take M6 over the lanes and lane inputs and scan take M4
       in the upper strip, with the M6 straps at 8.64 um.
     - The flow's global route of the top after its tree: no overflow on
       any layer, once the lane abstract stopped halving M6 over the lanes
       (runs/cal_top_congestion.rst). Pass.
   * - R11
     - The top's cell estimate left out about 4,500 to 5,000 physical cells
       (port buffers, bus repeaters, SRAM hold buffers).
     - minor
     - Added to the unit table and to the sizing of strips, channels and
       left leg.
     - Cell counts by unit after synthesis in the placement records. The
       top's own logic synthesized to about 16,900 cells.
   * - R12
     - Over 650 um an RVT core trunk takes over 300 ps, which puts lane 7's
       core flops more than 100 ps after top flops held to 350 ps.
     - minor
     - LVT or SLVT trunk with a double-width rule. Top flops at 300 to
       350 ps, lane core flops at 330 to 400 ps.
     - Flat timing of run M's routed top (``make signoff`` at
       ``f810cd1``, clock ECO at ``cec8771``, variant base_vt_ck) at SS:
       the trunk of ``BUFx16f`` at five times the minimum width on M6
       and M7, SLVT from the root to lanes 0 to 3 and RVT on the two
       buffers that feed lanes 4 to 7 after the clock ECO, brings the
       eight lanes' core flops to 540.6 to 596.6 ps, within 600 ps, and
       the top registers to a mean of 530.3 ps, padded to the lanes
       (mean 567.6 ps), so that exchanging flops are within 100 ps in
       the mean at SS (37.3 ps) and FF (72.1 ps: 319.2 and 391.3 ps).
       Top flops miss 300 to 350 ps, and ``lms_clk`` misses 420 ps
       (527.2 to 557.0 ps). Open
       (``signoff/pending``, row ``top_core_clock``).
   * - R13
     - Taken from the ideal edge, the output budget left -28 ps after an RVT
       flop (1,000 - 500 - 30 ps).
     - minor
     - None needed. Port budgets count from the mean clock arrival at the
       port registers, which leaves 470 ps, and the output register lines
       the notch edge.
     - Sign-off constraint and slack checks of run M's routed top
       (variant base_vt_ck, at ``cec8771``) in ``func``: the constraints
       pass, and the slack check passes at every corner (setup +26.1 ps
       at SS, on a path from ``scan_in[31]`` into lane 7), the stream's
       output ports included. Pass.
   * - R14
     - ``adc_half_clk`` has no timing relation to the capture registers, so
       input hold can pass sign-off and fail in silicon when it runs ahead of
       the capture clocks.
     - serious
     - ``adc_half_clk`` is taken from the divider gate and driven by a clock
       buffer at the end of the capture tree. A project check holds its port
       arrival within 30 ps of the mean capture-register arrival at SS and
       FF, and the minimum input delay is -30 ps.
     - ``make lane-clocks`` on run M's routed lane: +19.2 ps at SS and
       +6.3 ps at FF against the 30 ps window, and the report fails
       outside it (bad input in CI). The lane's constraints carry the
       -30 ps minimum input delay; the lane's sign-off in run M passes
       hold at FF, and ``make lane-converter-timing`` on its routed
       database with the flow's extraction reads the converter inputs'
       worst hold at FF at +38.1 ps (``adc_decision[87]``). On the routed
       top, flat timing of run M meets hold at FF in every
       ``laneN_half_clk`` group (+10.7 ps at worst). Pass.
   * - R15
     - A one-cycle ``out_flush`` or ``out_start`` pulse can fall between two
       edges of a lane clock of the same period and be missed.
     - serious
     - Both are levels held for several cycles, as the interface
       specification states in section "Output FIFO and alignment".
     - Bench run ``phase_near`` with lane edges 0 to 5 ps from the core
       edges. Pass. The rule itself follows from the specification, since an
       RTL simulation cannot miss a one-cycle pulse.
   * - R16
     - The ``out_start`` synchronizers of different lanes settle in 3 or 4
       cycles, so each realignment can change the delay between channels by
       four samples.
     - serious
     - Open. Proposed rule: a marker on every sixteenth entry from a lane
       counter restarted only by the lane reset, and pop control per lane,
       so that the top aligns the lanes on marked entries.
     - To be run once the rule is adopted.
   * - R17
     - A lane held in reset accepts no weights, so the weight bus, then the
       LMS engine and then APB accesses to the window wait for it.
     - serious
     - Weights for a lane in reset are discarded and taken as accepted. The
       resend after that lane's reset replaces them.
     - Bench run ``lane_held``: lane 0 held in reset through a core reset,
       the reload ends, the other lanes load and record, a window write
       completes, and the held lane's weights arrive after release. Pass.
