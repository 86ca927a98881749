# Settings shared by the lane and the top. A level's config.mk sets its own
# value of any ?= entry before it includes this file. LEVEL_SLOW_LIBS and
# LEVEL_FAST_LIBS add a level's macro views to the repair corners.

export COMMON_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0
export ABC_CLOCK_PERIOD_IN_PS ?= 1000

# The first flavour gives the flops, ties and clock buffers. RVT must stay in
# the list because the clock gate wrapper and the port driver are RVT cells.
# SLVT is left out because ABC chose it for over a third of the lane's
# cells, against the limit of 25%, while the lane met timing by far.
export ASAP7_USE_VT ?= LVT RVT

# timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LEVEL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LEVEL_FAST_LIBS)

# scan
# Each chain is ordered by clock gate group (scan_stitch.tcl), which took
# the lane's hold cells from 3,639 to 1,154 (runs/cal_lane_scan_order.rst).
# SCAN_ORDER=position gives the earlier order, by position alone.
export SCAN_ORDER ?= gate
export POST_FLOORPLAN_TCL ?= $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL ?= $(COMMON_FLOW)/scan_stitch.tcl

# placement
export POST_GLOBAL_PLACE_TCL ?= $(COMMON_FLOW)/post_global_place.tcl

# clock tree
# Port budgets follow the built tree, so the flow reads the SDC again after
# the tree and repairs timing there instead of in the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL ?= $(COMMON_FLOW)/pre_cts.tcl
export POST_CTS_TCL ?= $(COMMON_FLOW)/post_cts.tcl
export CAL_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN ?= 15
export SETUP_SLACK_MARGIN ?= 0

export SKIP_REPORT_METRICS ?= 1
