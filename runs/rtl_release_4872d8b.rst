RTL release 4872d8b: the cut SAVE and the reset races
=====================================================

The RTL frozen at ``ac7cde9`` had two faults that reach the layout. Both
were mended in a new RTL release (``0f67328`` and ``4872d8b``), which the
interface specification names under "RTL freeze". Both levels were built
again from a clean checkout (run M, runs/clean_signoff.rst): the lane signed
off there, and the top after a hold swap of the clock ECO, run again in the
same clone at ``cec8771``. ``make signoff`` from a clean clone of
``27265fe`` (run N, the same record) then signed off both levels in one
run, with exit status 0.

Cut SAVE
--------

The SAVE task wrote copy words 128 to 255 one after another, each with its
own check field, and nothing recorded that the sweep had finished. A core
reset in the middle of the sweep left old and new words that each passed the
reload's check, so the channel reloaded a mix of two copies with
``ERRORS.nominal`` clear. The SAVE now writes copy word 127 with a failing
check in step 1, which the sweep leaves free, and rewrites it last in step
257. A cut sweep therefore reloads nominal values and sets the channel's bit.
The reference model's ``save()`` takes the number of writes done before a
cut, and ``test_cut_save_reloads_nominal`` checks every cut from none to all
129 writes.

The bench's ``reset_core`` run now starts with the sequence that shows the
fault: a whole SAVE of values A into channel 0, values B written, a second
SAVE, and a core reset of 60 ns drawn 150 to 350 ns after that command's
write completes. It passes on one whole copy, or on nominal values with
``ERRORS.nominal`` set, and the bench's model expects the latter.

.. code-block:: text

   RTL before the mend (bench of 89d7835, run reset_core):
   cut SAVE: channel 0 reloads 95 words of the first copy, 33 of the second and 0 nominal, ERRORS 0x00000000
   ERROR 66861.370 ns: after a SAVE cut by a core reset, channel 0 holds neither one whole copy nor its nominal values with ERRORS.nominal set
   BENCH FAIL

   RTL of 4872d8b:
   cut SAVE: channel 0 reloads 0 words of the first copy, 0 of the second and 128 nominal, ERRORS 0x0000ff00
   BENCH PASS

The run grew from 36 to 96 us of simulated time, 2.8 to about 7 s, and all
twelve runs stay within 29 s.

Lane reset at a record pop
--------------------------

The lane's core side took the lane reset through a reset synchronizer with
an asynchronous clear, and ``core_link_reset_n`` entered ``pop`` of the
record FIFO as logic. A lane reset that reached the core side within the
setup and hold window of a core edge at a pop could give the credit counter,
which only the core reset clears, a different value of ``pop`` from
``rec_valid``, the read pointer and ``rec_data``. The same cause could give a
spurious ``sts_drop`` or ``wt_credit`` pulse. The core side now takes the
lane reset through a plain two-flop synchronizer, so the link reset changes
on core edges only. The lane reset stays asserted for eight lane cycles after
``lane_rst_n`` rises, so no assertion is missed.

Zero-delay simulation resolves the race one way, so ``make test-record-race``
(``tb/cal_record_race_tb.sv``, Icarus) builds the lane's control and two
copies of its record FIFO. The second copy takes the link reset 300 ps late
and stands for the credit counter of the first. A lane reset falls in 20 ps
steps over one core period just before a pop, and after each release the
credits must equal the free entries of a modelled two-entry buffer of the
top, with every record applied once and in order.

.. code-block:: text

   RTL before the mend (make test-record-race RACE_RTL=<copy of the earlier rtl/>):
   ERROR 3777.600 ns: step 35, lane reset at 3708.210 ns: the lane holds 1 record credits for 2 free entries of the top's buffer
   summary: 50 steps of 0.020 ns, 1656 records pushed, 600 applied, 15 pops at an edge between the two resets
   BENCH FAIL

   RTL of 4872d8b:
   summary: 50 steps of 0.020 ns, 1656 records pushed, 700 applied, 0 pops at an edge between the two resets
   BENCH PASS

The spurious ``sts_drop`` and ``wt_credit`` pulses have no test of their
own. They need two flops of one module to take the reset at different edges,
which two whole copies of the module cannot give, so a check built this way
could not fail on the earlier RTL. They are mended by the same synchronizer.

The same cause elsewhere
------------------------

Every reset that crosses a clock boundary was read for the same pattern, a
reset that asserts asynchronously reaching, through logic, a register of
another clock that it does not clear.

- The core reset reached the lane's weight load through the lane's link
  reset, so a core reset at a load edge could tear a slice in the weight
  bank, which only the lane reset clears. The load is now gated by the lane's
  own reset, which also stops the lane clock, and otherwise by flops
  (``4872d8b``).
- The APB reset reached the core side of the APB crossing through a reset
  synchronizer with an asynchronous clear, so the access state machine could
  take a mixed state for one cycle and repeat the last window access or
  register write. The core side now takes it through a plain synchronizer;
  the APB reset lasts at least two APB cycles (``4872d8b``).
- The APB side takes the core reset through a reset synchronizer with an
  asynchronous clear, and ``core_down`` enters the answer logic of the APB
  slave, whose registers only the APB reset clears. A core reset at an APB
  edge can end a waiting access with ``pslverr`` and a second ``pready`` in
  the next cycle. A plain synchronizer there could miss a core reset shorter
  than an APB cycle, so this was not changed; it stays an open item. The
  specification bounds such an access's end, not the extra ``pready``.

These two changes have no test that fails before them, for the reason given
above; the bench, the four-state run and the crossings check pass on them.
