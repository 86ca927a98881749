Lane route and first whole sign-off run
=======================================

The lane was routed from its clock-tree database with no router violation
left after the detailed router's iterations (5,689, 545, 261, then 2 and 0
violations), filled, and streamed to GDS. A whole ``signoff run`` of
``signoff/cal_lane.toml`` was then made on that database and GDS.

=====================  ==========================================
figure                 value
=====================  ==========================================
placed cells           22,105 (16,995 logic), 3,758.7 um2
utilization            64.6% of the core, fill and taps aside
setup slack            +130.7 ps, worst mode and corner
hold slack             -4.2 ps at FF, 3 of 7,797 endpoints
clock latency, skew    350 ps mean, 74.4 ps
port skew              29.0 ps
clock slew (typical)   31.0 ps
wire length            98.4 mm
router violations      0
=====================  ==========================================

Passed: lock, design, bench, coverage, mutants, size, crossings, placement,
grid, routing, drc, lvs, corners, parasitics, clocks, electrical, sdc,
constrained and exceptions. The tool's own line for the worst failure::

    loop: 1 combinational loops not listed under [[allow]] what = "loop":
    (adc_half_clk_buffer, clkbuf_0_adc_half_clk)

The post-tree hook that forwards ``adc_half_clk`` from the half-rate tree's
leaf level connected the port buffer's output back into the tree, so the
port net has two drivers and a loop. That one fault also fails equivalence
and the RTL match (``adc_half_clk`` and the 139 capture registers' clocks
differ), stops the final netlist from building for gate simulation, and
stops the power workload, on which the IR analysis depends. The fix is to
take the forwarded clock from a dedicated buffer on the tree's leaf net with
nothing driven back, and to run the whole check again.

Hold at FF misses by 4.2 ps on three shift paths into ``u_capture``; a
post-route hold stage at the fast corner was added to the flow for them and
has not yet been through a whole run. Gate simulation of the synthesized
netlist also showed that the bench's ``reset_apb`` run reads an SRAM word of
the last-good area and expects 0, which holds only for zeroed memories; from
random starts it fails. That is a fault of the bench, to be fixed there.

Not run or not judged: the top's clock tree, route and GDS; flat timing
across the hierarchy; ``runs/signoff.csv`` (no ``--record`` run yet).
