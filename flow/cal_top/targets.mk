TOP_WORK = $(ROOT)/build/cal_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/cal_top/$(VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/cal_top/$(VARIANT)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/cal_top/config.mk WORK_HOME=$(TOP_WORK)

# lane views
# The abstract and the timing models are written from the lane's database,
# each corner in a session of its own.
LANE_VIEW_SOURCE ?= $(LANE_RESULTS)/3_place.odb
TOP_LANE_VIEWS ?= $(TOP_WORK)/lane_views
export TOP_LANE_VIEWS

# the slow views of the top's macros, for the checks outside the flow
TOP_CHECK_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(TOP_LANE_VIEWS)/cal_lane_slow.lib

.PHONY: top-views top-synth top-floorplan top-gp top-place top-ci top-check top-picture
top-views: $(TOP_LANE_VIEWS)/cal_lane.lef

$(TOP_LANE_VIEWS)/cal_lane.lef: $(LANE_VIEW_SOURCE) flow/cal_top/lane_views.tcl constraints/cal_lane.sdc
	mkdir -p $(TOP_LANE_VIEWS)
	for view in slow:SLOW_LIB_FILES typical:TC_NLDM_LIB_FILES fast:FAST_LIB_FILES; do \
	  corner=$${view%%:*}; \
	  libs="$$($(LANE_FLOW) print-$${view#*:} | sed -n 's/^[A-Z_]*: //p')"; \
	  LANE_DATABASE=$(LANE_VIEW_SOURCE) VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_DIR=$(TOP_LANE_VIEWS) \
	    $(OPENROAD) flow/cal_top/lane_views.tcl > $(TOP_LANE_VIEWS)/$$corner.log || exit 1; \
	done

top-synth: $(TOP_LANE_VIEWS)/cal_lane.lef
	$(TOP_FLOW) synth
	$(TOP_FLOW) do-synth-report >/dev/null
	SYNTH_ODB=$(TOP_RESULTS)/1_synth.odb $(OPENROAD) flow/common/report_units.tcl | tee $(TOP_REPORTS)/synth_units.txt

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

# the flow through global placement, as CI runs it
top-gp: top-floorplan
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

top-ci: top-gp
	$(MAKE) --no-print-directory top-check ODB=$(TOP_RESULTS)/3_3_place_gp.odb

top-check:
	for mode in func scan_shift; do \
	  SIGNOFF_MODE=$$mode CHECK_ODB=$(ODB) CHECK_LIBS="$(TOP_CHECK_LIBS)" SDC=constraints/cal_top.sdc \
	    $(OPENROAD) flow/common/check_placed.tcl || exit 1; \
	done

# The flow repairs timing after the clock tree. A repair of the placed
# database, kept beside it, shows how far placement is from closing.
top-place: top-floorplan
	$(TOP_FLOW) place
	$(MAKE) --no-print-directory top-check ODB=$(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-3_6_place_repair_timing
	for database in 3_place 3_6_place_repair_timing; do \
	  SIGNOFF_MODE=func CHECK_ODB=$(TOP_RESULTS)/$$database.odb CHECK_LIBS="$(TOP_CHECK_LIBS)" SDC=constraints/cal_top.sdc \
	    $(OPENROAD) flow/common/report_timing.tcl > $(TOP_REPORTS)/$$database.timing.txt || exit 1; \
	done
	$(MAKE) --no-print-directory top-picture ODB=$(TOP_RESULTS)/3_place.odb PICTURE=$(TOP_REPORTS)/cal_top_place.png

top-picture:
	PICTURE_ODB=$(ODB) PICTURE=$(PICTURE) $(OPENROAD) flow/cal_top/picture.tcl
