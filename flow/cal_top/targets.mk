TOP_WORK = $(ROOT)/build/cal_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/cal_top/$(VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/cal_top/$(VARIANT)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/cal_top/config.mk WORK_HOME=$(TOP_WORK)

# lane views
# The abstract and the timing models are written from the lane's database,
# each corner in a session of its own. The three sessions run side by side
# on one thread each: the writer's path searches take 8 to 13 minutes a
# corner and gain nothing from more threads (runs/cal_top_lane_views.rst).
LANE_VIEW_SOURCE ?= $(LANE_RESULTS)/3_place.odb
LANE_VIEW_SPEF ?=
TOP_LANE_VIEWS ?= $(TOP_WORK)/lane_views
export TOP_LANE_VIEWS
VIEW_OPENROAD = openroad -no_init -exit -threads 1

# the slow views of the top's macros, for the checks outside the flow
TOP_CHECK_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(TOP_LANE_VIEWS)/cal_lane_slow.lib

# views of the routed lane, with its extracted parasitics, in place of the
# placed lane's, ahead of the top's tree
top-final-views:
	rm -f $(TOP_LANE_VIEWS)/cal_lane.lef
	$(MAKE) --no-print-directory top-views LANE_VIEW_SOURCE=$(LANE_RESULTS)/6_final.odb LANE_VIEW_SPEF=$(LANE_RESULTS)/6_final.spef

.PHONY: top-views top-final-views top-synth top-floorplan top-gp top-place top-ci top-check top-picture
top-views: $(TOP_LANE_VIEWS)/cal_lane.lef

$(TOP_LANE_VIEWS)/cal_lane.lef: $(LANE_VIEW_SOURCE) flow/cal_top/lane_views.tcl constraints/cal_lane.sdc
	mkdir -p $(TOP_LANE_VIEWS)
	jobs=""; \
	for view in slow:SLOW_LIB_FILES typical:TC_NLDM_LIB_FILES fast:FAST_LIB_FILES; do \
	  corner=$${view%%:*}; \
	  libs="$$($(LANE_FLOW) print-$${view#*:} | sed -n 's/^[A-Z_]*: //p')"; \
	  LANE_DATABASE=$(LANE_VIEW_SOURCE) LANE_SPEF=$(LANE_VIEW_SPEF) VIEW_LIBS="$$libs" VIEW_CORNER=$$corner VIEW_DIR=$(TOP_LANE_VIEWS) \
	    $(VIEW_OPENROAD) flow/cal_top/lane_views.tcl > $(TOP_LANE_VIEWS)/$$corner.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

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

$(TOP_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory top-place

$(TOP_RESULTS)/4_cts.odb:
	$(MAKE) --no-print-directory top-cts

$(TOP_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory top-route

.PHONY: top-cts top-grt top-drt top-route top-finish top-signoff
top-cts: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) LANE_VIEW_SET=_limited do-cts

# global route alone, to judge congestion and timing before detailed routing
top-grt: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) LANE_VIEW_SET=_limited do-5_1_grt

top-route: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) LANE_VIEW_SET=_limited do-route

# timing repair on an earlier global route
# The flow repairs after global routing in its POST_GLOBAL_ROUTE_TCL. This
# stage runs the same repair on the global route of REPAIR_SOURCE, made
# before the repair was part of the flow, and writes the result as
# VARIANT's global route, from which top-drt goes on.
REPAIR_SOURCE ?= v7
.PHONY: top-grt-repair
top-grt-repair:
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) LANE_VIEW_SET=_limited run REPAIR_ODB=$(TOP_WORK)/results/asap7/cal_top/$(REPAIR_SOURCE)/5_1_grt.odb \
	  RUN_SCRIPT=$(ROOT)/flow/cal_top/grt_repair_stage.tcl RUN_LOG_NAME_STEM=5_1_grt_repair
	test -f $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_WORK)/results/asap7/cal_top/$(REPAIR_SOURCE)/5_1_grt.sdc $(TOP_RESULTS)/5_1_grt.sdc

# detailed route from the global route as it stands
top-drt:
	$(TOP_FLOW) LANE_VIEW_SET=_limited do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-finish: $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) LANE_VIEW_SET=_limited do-finish
	$(TOP_FLOW) LANE_VIEW_SET=_limited do-gds

SIGNOFF_VARIANT ?= $(VARIANT)
top-signoff:
	signoff run signoff/cal_top.toml $(SIGNOFF_FLAGS) -D variant=$(SIGNOFF_VARIANT) -j $(NUM_CORES) --out build/signoff/cal_top_full

# congestion of the placed top
top-grt-trial:
	$(TOP_FLOW) run CHECK_ODB=$(TOP_RESULTS)/3_place.odb TRIAL_ITERATIONS=$(or $(TRIAL_ITERATIONS),30) RUN_SCRIPT=$(ROOT)/flow/common/grt_trial.tcl RUN_LOG_NAME_STEM=grt_trial

# netlist and estimated parasitics of the top's tree database, for flat
# timing before the top is routed
top-cts-estimate: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) run CHECK_ODB=$< EXPORT_SPEF=$(TOP_RESULTS)/4_cts.spef EXPORT_NETLIST=$(TOP_RESULTS)/4_cts.v \
	  RUN_SCRIPT=$(ROOT)/flow/cal_top/estimate_export.tcl RUN_LOG_NAME_STEM=cts_estimate

# flat timing
# The top with every lane as its netlist and parasitics, one session a corner,
# after both levels are routed. The Liberty lists are the flow's, without the
# lane's own views, with SLVT added for the trunk of the clock skew ECO.
LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
LANE_SPEF ?= $(LANE_RESULTS)/6_final.spef
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_OUT ?= $(ROOT)/build/flat
FLAT_CORNERS ?= slow fast
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_PENDING ?= signoff/pending

.PHONY: flat-timing top-cts-estimate
flat-timing:
	mkdir -p $(FLAT_OUT)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  list=$$(echo $$corner | sed 's/slow/SLOW_LIB_FILES/; s/fast/FAST_LIB_FILES/'); \
	  libs="$$({ $(LANE_FLOW) print-$$list; $(TOP_FLOW) ASAP7_USE_VT="LVT RVT SLVT" print-$$list; } | sed -n 's/^[A-Z_]*: //p' | tr ' ' '\n' | grep -v '/cal_lane_[a-z_]*\.lib$$')"; \
	  FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_NETLISTS="$(LANE_NETLIST) $(TOP_NETLIST)" \
	    FLAT_TOP_SPEF="$(TOP_SPEF)" FLAT_LANE_SPEF="$(LANE_SPEF)" FLAT_SDC=constraints/cal_top.sdc \
	    FLAT_OUT=$(FLAT_OUT) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_PENDING=$(FLAT_PENDING) \
	    sta -no_init -threads $(NUM_CORES) -exit scripts/flat_timing.tcl || status=1; \
	done; \
	exit $$status

# hand-off views of the routed top
# The timing models read the lanes' hand-off models of the same corner, which
# the lane's part of make views writes first, and the SRAM's one view.
.PHONY: top-views-handoff
top-views-handoff:
	rm -rf $(HANDOFF)/cal_top
	mkdir -p $(HANDOFF)/cal_top/models
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/cal_top/cal_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/cal_top/cal_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/cal_top/cal_top.spef
	for view in $(HANDOFF_CORNERS); do \
	  corner=$${view%%:*}; \
	  test -s $(HANDOFF)/cal_lane/cal_lane_$$corner.lib || { echo "no lane model $(HANDOFF)/cal_lane/cal_lane_$$corner.lib"; exit 1; }; \
	  libs="$$($(TOP_FLOW) print-$${view#*:} | sed -n 's/^[A-Z_]*: //p' | tr ' ' '\n' | grep -v -e '/cal_lane_[a-z_]*\.lib$$' -e '/fakeram7_256x32\.lib$$')"; \
	  abstract=$$(test $$corner = slow && echo $(HANDOFF)/cal_top/cal_top.lef); \
	  VIEW_DATABASE=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=constraints/cal_top.sdc \
	    VIEW_LIBS="$$libs $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(HANDOFF)/cal_lane/cal_lane_$$corner.lib" \
	    VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF)/cal_top VIEW_ABSTRACT=$$abstract \
	    $(OPENROAD) flow/common/handoff_views.tcl > $(HANDOFF)/cal_top/models/$$corner.log || exit 1; \
	done
	cp constraints/cal_top.sdc $(HANDOFF)/cal_top/cal_top.sdc
	for mode in func scan_shift; do \
	  printf 'set cal_top_mode %s\nsource [file join [file dirname [info script]] cal_top.sdc]\n' $$mode \
	    > $(HANDOFF)/cal_top/cal_top_$$mode.sdc; \
	done
	$(PYTHON_EXE) scripts/handoff_manifest.py --level cal_top --results $(TOP_RESULTS) --views $(HANDOFF)/cal_top

# ECO on the routed top
# Port buffers, transitions, setup and hold are repaired on the filled
# database of VARIANT with its extraction, the changed nets are routed again,
# and the result is finished as flow variant VARIANT_eco, which sign-off
# reads with -D variant=VARIANT_eco. make signoff does not run it: its
# route leaves signal wires beside the core trunk that break the LEF's
# spacing, and long new nets on M2 (runs/cal_top_eco.rst), and the flow
# itself now buffers the scan_out ports (scan_outputs.tcl) and repairs
# hold into the lanes with a margin (grt_repair.tcl). Its thread
# counts are pinned, so that its result does not depend on the machine's.
ECO_CORES ?= 8
ECO_ROUTE_CORES ?= 12
ECO_ROUTE_ROUNDS ?= 2
ECO_VARIANT = $(VARIANT)_eco
ECO_RESULTS = $(TOP_WORK)/results/asap7/cal_top/$(ECO_VARIANT)
ECO_REPORTS = $(TOP_WORK)/reports/asap7/cal_top/$(ECO_VARIANT)
ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(ECO_VARIANT) LANE_VIEW_SET=_limited NUM_CORES=$(ECO_CORES)
ECO_SETTINGS = ECO_PORT_BUFFER=BUFx2_ASAP7_75t_R ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=20 \
  ECO_HOLD_MARGIN=5 ECO_LANE_HOLD_MARGIN=25 ECO_HOLD_PASSES=200

.PHONY: top-eco top-eco-repair top-eco-route
top-eco: top-eco-repair
	$(MAKE) top-eco-route

top-eco-repair: $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_final.spef
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/5_3_eco_grt.odb $(ECO_RESULTS)/5_3_eco_guides.odb $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) run ECO_ODB=$(TOP_RESULTS)/6_1_fill.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef $(ECO_SETTINGS) \
	  RUN_SCRIPT=$(ROOT)/flow/cal_top/eco.tcl RUN_LOG_NAME_STEM=6_eco
	test -f $(ECO_RESULTS)/5_3_eco_grt.odb

# The detailed route takes most of the stage, so it gets more threads,
# pinned as well.
top-eco-route:
	test -f $(ECO_RESULTS)/5_3_eco_grt.odb
	rm -f $(ECO_RESULTS)/5_3_eco_guides.odb $(ECO_RESULTS)/6_1_fill.odb $(ECO_REPORTS)/6_eco_drc.rpt $(ECO_REPORTS)/6_eco_route_drc_*.rpt
	$(ECO_FLOW) run ECO_GUIDES_ODB=$(ECO_RESULTS)/5_3_eco_grt.odb \
	  RUN_SCRIPT=$(ROOT)/flow/cal_top/eco_guides.tcl RUN_LOG_NAME_STEM=6_eco_guides
	test -f $(ECO_RESULTS)/5_3_eco_guides.odb
	$(ECO_FLOW) NUM_CORES=$(ECO_ROUTE_CORES) run ECO_ROUTE_ODB=$(ECO_RESULTS)/5_3_eco_guides.odb ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	  RUN_SCRIPT=$(ROOT)/flow/cal_top/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report
	$(ECO_FLOW) do-gds

# threshold ECO on the routed top
# Setup and transition repair by threshold swaps alone on the routed
# database of VARIANT, with its extraction, finished as variant VARIANT_vt.
# The swaps keep every footprint, so no wire changes and only the GDS is
# written again. The setup margin of 25 ps covers flat timing, which read
# the release build's top 14.4 ps worse at SS than sign-off's lane views.
# The variant adds SLVT to the flavours, for drivers of nets over their
# transition limit that are LVT already.
VT_VARIANT = $(VARIANT)_vt
VT_RESULTS = $(TOP_WORK)/results/asap7/cal_top/$(VT_VARIANT)
VT_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(VT_VARIANT) LANE_VIEW_SET=_limited ASAP7_USE_VT="LVT RVT SLVT"

.PHONY: top-vt-eco
top-vt-eco: $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/6_final.spef
	mkdir -p $(VT_RESULTS)
	rm -f $(VT_RESULTS)/5_route.odb
	$(VT_FLOW) run ECO_ODB=$(TOP_RESULTS)/5_route.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_SETUP_MARGIN=25 ECO_SLEW_MARGIN=3 ECO_PASSES=10 \
	  RUN_SCRIPT=$(ROOT)/flow/cal_top/vt_eco.tcl RUN_LOG_NAME_STEM=5_4_vt_eco
	test -f $(VT_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(VT_RESULTS)/5_route.sdc
	$(VT_FLOW) do-finish
	$(VT_FLOW) do-gds

# clock skew and hold ECO on the routed top
# Threshold swaps of trunk and delay-chain buffers, then hold swaps of listed
# port buffers, then threshold swaps on the setup paths that the clock swaps
# leave within the threshold ECO's 25 ps margin, guarded by a hold floor of
# 5 ps at FF, on VARIANT_vt with its extraction, finished as VARIANT_vt_ck
# (clock_eco.tcl gives the causes and the checks). The variant adds SLVT to
# the flavours, for the trunk's cells and the setup swaps.
CK_VARIANT = $(VT_VARIANT)_ck
CK_RESULTS = $(TOP_WORK)/results/asap7/cal_top/$(CK_VARIANT)
CK_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(CK_VARIANT) LANE_VIEW_SET=_limited ASAP7_USE_VT="LVT RVT SLVT"
CLOCK_ECO_SWAPS = $(foreach n,0 1 2 3 4 5 6 7 10,core_trunk_$(n):SL) core_trunk_8:R \
  $(foreach n,1 2 16 17,core_delay_$(n):R)
# Port buffers to swap for the delay cell of their width, as
# instance:master pairs. Builds with the earlier lane views, whose hold
# checks at the lane inputs were 10 to 18 ps kinder than flat timing, needed
# three (input1089:HB2xp67_ASAP7_75t_L input1093:HB2xp67_ASAP7_75t_R
# input1086:HB2xp67_ASAP7_75t_R, on scan_in[3], [7] and [34]), found by
# flat timing at FF. The corrected views read those checks within 2 ps of
# flat timing, so the flow's own hold repair sees these paths and the list
# is empty. The names hold for one build only.
HOLD_ECO_SWAPS ?=

.PHONY: top-clock-eco
top-clock-eco: $(VT_RESULTS)/5_route.odb $(TOP_RESULTS)/6_final.spef
	mkdir -p $(CK_RESULTS)
	rm -f $(CK_RESULTS)/5_5_clock_eco.odb $(CK_RESULTS)/5_route.odb
	$(CK_FLOW) run ECO_ODB=$(VT_RESULTS)/5_route.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef CLOCK_ECO_SWAPS="$(CLOCK_ECO_SWAPS)" HOLD_ECO_SWAPS="$(HOLD_ECO_SWAPS)" \
	  ECO_SETUP_MARGIN=25 ECO_PASSES=10 ECO_HOLD_FLOOR=5 \
	  RUN_SCRIPT=$(ROOT)/flow/cal_top/clock_eco.tcl RUN_LOG_NAME_STEM=5_5_clock_eco
	test -f $(CK_RESULTS)/5_5_clock_eco.odb
	$(MAKE) --no-print-directory top-route-eco

# route ECO on the clock ECO's database, then the variant's finish
# route_eco.tcl redraws the wiring of the listed nets, each a net with an
# error that sign-off's routing report of run P named and the router's own
# report did not. The names hold for one build only: with another build,
# set ROUTE_ECO_NETS empty or write its edits.
ROUTE_ECO_NETS ?= net12454
.PHONY: top-route-eco
top-route-eco:
	test -f $(CK_RESULTS)/5_5_clock_eco.odb
	rm -f $(CK_RESULTS)/5_route.odb
	$(CK_FLOW) run ROUTE_ECO_ODB=$(CK_RESULTS)/5_5_clock_eco.odb ROUTE_ECO_NETS="$(ROUTE_ECO_NETS)" \
	  RUN_SCRIPT=$(ROOT)/flow/cal_top/route_eco.tcl RUN_LOG_NAME_STEM=5_6_route_eco
	test -f $(CK_RESULTS)/5_route.odb
	cp $(VT_RESULTS)/5_route.sdc $(CK_RESULTS)/5_route.sdc
	$(CK_FLOW) do-finish
	$(CK_FLOW) do-gds

# picture of the routed top's GDS with the lanes' layout merged, the SRAMs'
# outlines and the core trunk drawn over it from the final DEF
PICTURE_OUT = $(ROOT)/build/picture
.PHONY: top-picture-gds
top-picture-gds:
	mkdir -p $(PICTURE_OUT)
	$(PYTHON_EXE) flow/cal_top/picture_gds.py --gds $(TOP_RESULTS)/6_final.gds --def $(TOP_RESULTS)/6_final.def \
	  --png $(PICTURE_OUT)/cal_top_routed.png

# clock arrival at the output register, routed top, SS and FF
.PHONY: top-output-clock
top-output-clock:
	for corner in slow fast; do \
	  $(TOP_FLOW) FLOW_VARIANT=$(VARIANT) LANE_VIEW_SET=_limited ASAP7_USE_VT="LVT RVT SLVT" run CHECK_ODB=$(TOP_RESULTS)/6_final.odb \
	    CHECK_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_CORNER=$$corner FLOW_COMMON=$(ROOT)/flow/common \
	    RUN_SCRIPT=$(ROOT)/flow/cal_top/output_clock.tcl RUN_LOG_NAME_STEM=output_clock_$$corner || exit 1; \
	done
