Lane clock tree
===============

The first tree of the lane reached the lane flops at 325 to 437 ps and the
half-rate flops at about 1.1 to 1.4 ns. Hold repair after the tree then
stopped at the buffer limit with 402 ps still missing, all of it on shift
paths between lane and half-rate flops of one chain::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4008 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Three faults lay behind it, and each was fixed in turn.

The divided clock is a generated clock on the divider gate's output, so the
tree builder balanced the lane clock without the half-rate flops, which it
could not trace (``CTS-0179 No paths found for pin u_capture/...``), and left
that branch unbalanced. ``pre_cts.tcl`` now removes every generated clock
while the tree is built, so both branches are balanced as one clock, and
``post_cts.tcl`` reads the constraints again afterwards. The tree builder
places each gate in the middle of its own loads, which served better than
holding the twin and divider gates side by side: 375 against 384 ps of mean
lane insertion at the slow corner, with the same skew between the branches.

With both corners loaded, OpenSTA gives a generated clock the other corner's
latency up to its gate. On the same database a path from a capture flop into
a slice weight flop read -165 ps of hold with both corners loaded and -64 ps
with the slow corner alone, the launch clock showing fast-corner delays up to
``u_half_gate``. The constraints therefore time the half-rate flops as lane
flops behind their gate in the flow after the tree (mode ``flow``), where the
converter inputs get one lane period less. Sign-off reads ``func`` and
``scan_shift``, one corner a session, with the generated clock.

The remaining hold repair, about 2,900 endpoints, is mostly on shift paths
between chain neighbours under different gates. With buffers alone and a
margin of 15 ps it again stopped at 4,016 buffers with every path met but
within the margin. The kit's delay cells (``HB*``) are now free for that
repair, and the lane's hold margin in the flow is 5 ps, because global
routing repairs hold once more on its own parasitics.

The forwarded clock ``adc_half_clk`` is buffered at the port from the input
of the nearest leaf buffer of the half-rate tree. Taken from the gate it
would lead the capture flops by the whole tree, and taken from the leaf
itself it came 67 ps late at the slow corner.

Clock arrivals at the registers after the tree, placement parasitics, in ps
(least, mean and most):

================================  ===================  ==================
clock                             slow corner          fast corner
================================  ===================  ==================
``lane_clk``, first trial         325, -, 437          not measured
``lane_half_clk``, first trial    about 1,100 to 1,400 not measured
``lane_clk``                      364, 376, 398        207, 219, 239
``lane_half_clk``                 324, 341, 349        191, 210, 218
``core_clk`` (lane's own tree)    173, 179, 188        101, 106, 111
capture and regroup flops, both   324 to 379 (56)      191 to 222 (31)
``adc_half_clk`` port to capture  +17                  +3
================================  ===================  ==================

Hold repair after the tree:

===============================  ============  ========  ============
run                              endpoints     buffers   hold left
===============================  ============  ========  ============
first trial                      4,360         4,008     -402 ps
generated clocks removed         4,433         4,016     -40 ps
delay cells, margin 15 ps        4,433         4,016     +7 ps
delay cells, margin 5 ps         2,903         2,904     +5 ps
===============================  ============  ========  ============

The lane clock misses the specification's insertion of 350 ps at the slow
corner by 26 ps on the mean and 48 ps on the latest flop, with placement
parasitics. Its deepest branch passes two RVT clock gates (``ICGx1``), 70 and
37 ps at the slow corner, and the tree builder pads every other branch to
it. Trials with smaller or larger sink clusters, smaller clock buffers, the
gates at the port and the gates side by side changed the mean by -13 to
+37 ps. LVT clock gates of the same size gave 361 ps on the mean and 383 ps
at most, still over the limit, and were not adopted because the wrapper
names the RVT cell. Skew within each domain and between the two lane
clocks at the capture and regroup flops meets 80 ps at both corners.
