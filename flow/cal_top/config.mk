export DESIGN_NAME = cal_top
export DESIGN_NICKNAME = cal_top

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/cal_top

# The top's flops, ties and trunk buffers are LVT. SLVT is left out, because
# the top's short paths need no more speed and its share is capped.
export ASAP7_USE_VT = LVT RVT

export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

include $(TOP_ROOT)/flow/common/settings.mk

# synthesis
# cal_lane.sv is left out, so that the lanes take the ports of their timing
# view. The lane's own units are then unused and not elaborated.
export VERILOG_FILES = $(TOP_ROOT)/rtl/cal_pkg.sv $(filter-out %/cal_pkg.sv %/cal_lane.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/*.sv)))
export SDC_FILE = $(TOP_ROOT)/constraints/cal_top.sdc

# The lanes are hardened blocks, read from the views that lane_views.tcl
# writes from the lane's database. The SRAM has one typical view, which
# serves both corners.
# From the tree step on, LANE_VIEW_SET = _limited selects the views whose
# inputs carry a transition limit (lane_views.tcl), as the top's sign-off
# does, and the tree step repairs transitions against them. Synthesis and
# placement read the views without the limits: with them, the timing-driven
# placer stops on the lanes' test_mode pins (RSZ-2008), at a limit of 60 ps
# and at the 85.8 ps that the lane's own sign-off gives that pin at SS.
TOP_LANE_VIEWS ?= $(TOP_ROOT)/build/cal_top/lane_views
LANE_VIEW_SET ?=
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(TOP_LANE_VIEWS)/cal_lane.lef
# The lanes' layout is the routed lane's GDS, merged into the top's.
LANE_GDS ?= $(TOP_ROOT)/build/cal_lane/results/asap7/cal_lane/base/6_final.gds
export ADDITIONAL_GDS = $(LANE_GDS)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TOP_LANE_VIEWS)/cal_lane_slow$(LANE_VIEW_SET).lib
LEVEL_SLOW_LIBS = $(SRAM_LIB) $(TOP_LANE_VIEWS)/cal_lane_slow$(LANE_VIEW_SET).lib
LEVEL_FAST_LIBS = $(SRAM_LIB) $(TOP_LANE_VIEWS)/cal_lane_fast$(LANE_VIEW_SET).lib
export CTS_REPAIR_TRANSITIONS = $(if $(LANE_VIEW_SET),1,0)

# floorplan
# floorplan.tcl derives the L-shaped outline from the lane abstract, and
# footprint.tcl places the lanes, the SRAMs and every pin.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/footprint.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/lane_blockages.tcl

# output register and lane bus registers, fixed before the first placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/registers.tcl

# scan: chains 32 to 34 on core_clk, 35 on lms_clk, 36 on apb_clk
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export SCAN_FIRST_CHAIN = 32
export SCAN_CHAINS = u_clocks/u_core_gate 3 u_clocks/u_lms_gate 1 apb_clk 1

# placement and routing
# The global placer stops with up to a tenth of the cells in overfilled bins,
# and near the notch edge some of those lie over the notch, up to 60 um from
# the nearest row, so detailed placement may move a cell 100 um across and
# 30 um up or down.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 30}
# The repair buffers of the resizer step join the supplies too.
export POST_RESIZE_TCL = $(COMMON_FLOW)/post_global_place.tcl
export PLACE_DENSITY = 0.55
# The notch has no routing resources, so the placer's routability mode counts
# 45% of the die's tiles as overflowed whatever it does, never reaches its
# target, and once diverged on reverting its inflation (HPWL from 0.5 to
# 8.8 m). Congestion is judged by global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export CLOCK_RC_LAYERS = M4 M7
# The top routes up to M7, the specification's top layer. Over the lanes
# only M6 and M7 are free, and fastroute.tcl derates them less than the
# crowded lower layers.
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
# The global router takes the 10% most critical nets, by the placement's
# timing, onto its least resistive layers. Without it the weight bus into
# lanes 6 and 7 and the core reset ran on M2 to M5 over 650 um, and setup
# missed by 341.7 ps at global route (v7); with it by 90.3 ps (v9), before
# the repair.
export ENABLE_RESISTANCE_AWARE = 1
# The router's extra passes against overflow end at 50: the top cleared
# its last overflow in pass 27 of 30 (run O).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 10
# The flow's own repair after global routing ran in its two-corner session
# and looped for over 1,400 passes on hold at lane 0's weight pins (-36.9 ps,
# no change made), with the trunk then unbalanced. It is skipped, and
# grt_repair.tcl repairs in POST_GLOBAL_ROUTE_TCL instead: transitions with
# a margin, then setup, then hold with its passes capped, each routed
# incrementally while the trunk's rows are still held free.
export SKIP_INCREMENTAL_REPAIR = 1
# The margin is 30%: at 20%, the routed top of runs I and J missed the
# 320 ps limit at three loads of one net (348.1 ps at SS in sign-off), a
# BUFx12f driving eleven pins over 245 um, which the router took mostly on
# M2 to M5 where the global routes had it higher. At 30% (trial K, from
# run I's tree database) no pin was over 320 ps after the threshold ECO,
# and sign-off's electrical check passed. The extra buffers cost lane 7's
# out_enable setup, which the clock ECO's threshold swaps take back.
export REPAIR_SLEW_MARGIN = 30
# rounds of the last transition repair, each followed by its reroute
export REPAIR_DESIGN_ROUNDS = 3
export REPAIR_HOLD_PASSES = 200
# more hold margin at the lanes' clock pins (grt_repair.tcl), in ps
# At FF, the repair's estimate put lane 0's core_clk pin 59 ps earlier than
# the routed top's extraction did (264.6 against 323.8 ps) and the weight
# registers' clock 28 ps later (319.5 against 291.5 ps), so that it read
# hold at lane 0's weight inputs at +51.5 ps where the routed top gave
# -38.7 ps (run H). The margin covers those 90 ps with the repair's own
# 15 ps hold margin.
export REPAIR_LANE_HOLD_MARGIN = 80
# Signal wires keep off a band along the notch (notch_band.tcl) and off the
# core trunk's rows (trunk_reserve.tcl), and the trunk's nets get planned
# guides in those rows after the repair (trunk_guides.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# The router stops after 20 passes, so that violations it can't clear still
# end in a routed database and a sign-off run that shows them.
export DETAILED_ROUTE_END_ITERATION = 20

# finishing
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
