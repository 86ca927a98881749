export DESIGN_NAME = cal_lane
export DESIGN_NICKNAME = cal_lane

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FLOW := $(LANE_ROOT)/flow/cal_lane

export PRE_CTS_TCL = $(LANE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl

include $(LANE_ROOT)/flow/common/settings.mk

# synthesis
export VERILOG_FILES = $(LANE_ROOT)/rtl/cal_pkg.sv $(filter-out %/cal_pkg.sv,$(sort $(wildcard $(LANE_ROOT)/rtl/*.sv)))
export SDC_FILE = $(LANE_ROOT)/constraints/cal_lane.sdc

# floorplan
# The die is derived from the synthesized cell area, scan flops counted, by
# die_area.tcl, which writes DIE_AREA and CORE_AREA into the results folder.
export LANE_UTILIZATION = 54
-include $(WORK_HOME)/results/asap7/cal_lane/$(FLOW_VARIANT)/die_area.mk
export IO_CONSTRAINTS = $(LANE_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# placement and routing
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/regions.tcl
export CORE_BAND_HEIGHT = 5.4
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export CLOCK_RC_LAYERS = M4 M5
export MAX_ROUTING_LAYER = M5

# clock tree and repair
# Over 4,000 shift paths between chain neighbours sit within 15 ps of hold.
# A margin of 5 ps left 3 shift paths 4.2 ps short at FF after routing, and
# flat timing at the top reads hold inside a block a few ps worse than the
# block alone, so the repair aims 12 ps above zero. The kit's delay cells
# are free for it and its buffer limit is raised in post_cts.tcl. Global
# routing repairs hold again on its own parasitics.
export HOLD_SLACK_MARGIN = 12

# The last transition repair runs on global routing parasitics. In the gate
# order build, sign-off's extraction gave up to 7.4% more on the pins that
# this estimate put over 200 ps, and 320.5 ps against 304.8 ps on an output
# FIFO net of 73 loads, over the 320 ps limit. That repair therefore aims
# 10% below the limit. ORFS would give SLEW_MARGIN to the placement repair
# as well, so pre_global_route.tcl sets it for this step alone.
export GLOBAL_ROUTE_SLEW_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/pre_global_route.tcl

# scan: three chains on lane_clk, one on core_clk
export SCAN_CHAINS = lane_clk 3 core_clk 1

# picture: sum unit j with the weights of slices j and j+4 in one colour,
# the output FIFO, the converter side and the core-clock flops (patterns are
# globs, so ? stands for the brackets of a generate index)
export PICTURE_GROUPS = 0 u_sum0/* 0 u_weights/g_slice?0?* 0 u_weights/g_slice?4?* \
  1 u_sum1/* 1 u_weights/g_slice?1?* 1 u_weights/g_slice?5?* \
  2 u_sum2/* 2 u_weights/g_slice?2?* 2 u_weights/g_slice?6?* \
  3 u_sum3/* 3 u_weights/g_slice?3?* 3 u_weights/g_slice?7?* \
  4 u_out_fifo/* 6 u_capture/* 6 u_regroup/* 6 u_reference/*
export CORE_CLOCK_GROUP = 5
