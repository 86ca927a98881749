ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at OpenROAD-flow-scripts' flow folder)
endif

ROOT := $(CURDIR)
NUM_CORES ?= 4
VARIANT ?= base

# The platform sets DONT_USE_CELLS itself, so only make's command line can
# extend it. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS runs one step at a time, because its rules name the stage SDC files as side
# products, so a parallel make asks for them before they exist.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

# lane
LANE_WORK = $(ROOT)/build/cal_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/cal_lane/$(VARIANT)
LANE_REPORTS = $(LANE_WORK)/reports/asap7/cal_lane/$(VARIANT)
LANE_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/cal_lane/config.mk WORK_HOME=$(LANE_WORK)
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: synth floorplan place cts route finish
synth: lane-synth
floorplan: lane-floorplan
place: lane-place
cts: lane-cts
route: lane-route
finish: lane-finish

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-finish
lane-synth:
	$(LANE_FLOW) synth
	$(LANE_FLOW) do-synth-report >/dev/null
	TMPDIR=/tmp SYNTH_ODB=$(LANE_RESULTS)/1_synth.odb $(OPENROAD) flow/common/report_units.tcl | tee $(LANE_REPORTS)/synth_units.txt

$(LANE_RESULTS)/die_area.mk: $(LANE_RESULTS)/1_synth.odb flow/cal_lane/die_area.tcl
	$(LANE_FLOW) run SYNTH_ODB=$< DIE_FILE=$@ RUN_SCRIPT=$(ROOT)/flow/cal_lane/die_area.tcl RUN_LOG_NAME_STEM=die_area

lane-floorplan: lane-synth
	$(MAKE) --no-print-directory $(LANE_RESULTS)/die_area.mk
	$(LANE_FLOW) floorplan

# The flow through global placement, as CI runs it: its own checks read the
# placed database in both modes and stop on an unconstrained endpoint, a name
# that matches nothing, an illegal macro or an unconnected supply.
.PHONY: lane-ci lane-gp lane-early
lane-gp: lane-floorplan
	$(LANE_FLOW) $(LANE_RESULTS)/3_3_place_gp.odb

lane-ci: lane-gp
	$(MAKE) --no-print-directory lane-check lane-early ODB=$(LANE_RESULTS)/3_3_place_gp.odb

lane-early:
	signoff run signoff/cal_lane.toml --early $(ODB) --out build/signoff/cal_lane_early

.PHONY: lane-check lane-timing lane-picture lane-converter-timing
ODB ?= $(LANE_RESULTS)/3_place.odb
LANE_RUN = $(LANE_FLOW) run CHECK_ODB=$(ODB)
lane-check:
	for mode in func scan_shift; do \
	  $(LANE_RUN) SIGNOFF_MODE=$$mode RUN_SCRIPT=$(ROOT)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=check_$$mode || exit 1; \
	done
	openroad -python -exit scripts/check_floorplan.py --settings flow/cal_lane/config.mk --start $(LANE_RESULTS)/2_floorplan.odb $(ODB)

lane-timing:
	$(LANE_RUN) SIGNOFF_MODE=func RUN_SCRIPT=$(ROOT)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_func

lane-picture:
	$(LANE_FLOW) run PICTURE_ODB=$(ODB) PICTURE=$(LANE_REPORTS)/cal_lane_place.png RUN_SCRIPT=$(ROOT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture

lane-place: lane-floorplan
	$(LANE_FLOW) place
	$(MAKE) --no-print-directory lane-check lane-timing lane-picture ODB=$(LANE_RESULTS)/3_place.odb

# Each later stage starts from the database of the stage before it as that
# stands, because ORFS would otherwise rebuild from synthesis after any edit
# of the constraints.
$(LANE_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory lane-place

$(LANE_RESULTS)/4_cts.odb:
	$(MAKE) --no-print-directory lane-cts

$(LANE_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory lane-route

.PHONY: lane-clocks lane-views lane-signoff
lane-cts: $(LANE_RESULTS)/3_place.odb
	$(LANE_FLOW) do-cts
	-$(MAKE) --no-print-directory lane-clocks ODB=$(LANE_RESULTS)/4_cts.odb

lane-route: $(LANE_RESULTS)/4_cts.odb
	$(LANE_FLOW) do-route

lane-finish: $(LANE_RESULTS)/5_route.odb
	$(LANE_FLOW) do-finish
	$(LANE_FLOW) do-gds

# clock arrivals by clock, unit and corner
LANE_CLOCKS = $(LANE_RUN) RUN_SCRIPT=$(ROOT)/flow/common/report_clocks.tcl \
  EXCHANGE="lane_clk u_regroup/* lane_half_clk u_capture/*" FORWARDED="adc_half_clk lane_half_clk u_capture/*" \
  INSERTION_LIMITS="lane_clk 350 lane_half_clk 420" SKEW_LIMITS="lane_clk 80 lane_half_clk 80" EXCHANGE_SKEW_LIMIT=80
lane-clocks:
	status=0; for corner in slow fast; do \
	  $(LANE_CLOCKS) VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=clocks_$$corner || status=1; \
	done; exit $$status

# hold and setup from the converter inputs of the routed lane, or of the
# database that ODB names
lane-converter-timing: ODB = $(LANE_RESULTS)/6_final.odb
lane-converter-timing:
	status=0; for corner in slow fast; do \
	  $(LANE_RUN) VIEW_CORNER=$$corner RUN_SCRIPT=$(ROOT)/flow/common/converter_hold.tcl RUN_LOG_NAME_STEM=converter_$$corner || status=1; \
	done; exit $$status

# views for the top
# The abstract and one timing model a corner, each in a session of its own.
# VIEW_ODB=$(LANE_RESULTS)/4_cts.odb gives early views from the tree.
VIEW_ODB ?= $(LANE_RESULTS)/6_final.odb
LANE_VIEWS = $(LANE_WORK)/views
lane-views:
	mkdir -p $(LANE_VIEWS)
	for corner in slow fast typical; do \
	  $(LANE_FLOW) run CHECK_ODB=$(VIEW_ODB) VIEW_CORNER=$$corner VIEWS=$(LANE_VIEWS) \
	    RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

lane-signoff:
	signoff run signoff/cal_lane.toml $(SIGNOFF_FLAGS) -D variant=$(VARIANT) -j $(NUM_CORES) --out build/signoff/cal_lane_full

# hand-off views
# GDS, abstract, timing models at SS, TT and FF, final netlist, parasitics
# and the constraints of each mode, from each level's routed database, with
# a manifest. LANE_VARIANT names the lane's variant, VARIANT the top's. The
# lane's timing models are the limited ones that the top's flow reads.
LANE_VARIANT ?= base
PYTHON_EXE ?= python3
HANDOFF = $(ROOT)/build/views
HANDOFF_LANE_RESULTS = $(LANE_WORK)/results/asap7/cal_lane/$(LANE_VARIANT)
HANDOFF_CORNERS = slow:SLOW_LIB_FILES typical:TC_NLDM_LIB_FILES fast:FAST_LIB_FILES

.PHONY: views lane-views-handoff size
views: lane-views-handoff
	$(MAKE) --no-print-directory top-views-handoff

lane-views-handoff:
	rm -rf $(HANDOFF)/cal_lane
	mkdir -p $(HANDOFF)/cal_lane/models
	cp $(HANDOFF_LANE_RESULTS)/6_final.gds $(HANDOFF)/cal_lane/cal_lane.gds
	cp $(HANDOFF_LANE_RESULTS)/6_final.v $(HANDOFF)/cal_lane/cal_lane.v
	cp $(HANDOFF_LANE_RESULTS)/6_final.spef $(HANDOFF)/cal_lane/cal_lane.spef
	VIEW_DATABASE=$(HANDOFF_LANE_RESULTS)/6_final.odb VIEW_ABSTRACT=$(HANDOFF)/cal_lane/cal_lane.lef \
	  $(OPENROAD) flow/common/handoff_views.tcl > $(HANDOFF)/cal_lane/models/abstract.log
	jobs=""; \
	for view in $(HANDOFF_CORNERS); do \
	  corner=$${view%%:*}; \
	  libs="$$($(LANE_FLOW) print-$${view#*:} | sed -n 's/^[A-Z_]*: //p')"; \
	  LANE_DATABASE=$(HANDOFF_LANE_RESULTS)/6_final.odb LANE_SPEF=$(HANDOFF_LANE_RESULTS)/6_final.spef VIEW_LIBS="$$libs" \
	    VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF)/cal_lane/models \
	    $(VIEW_OPENROAD) flow/cal_top/lane_views.tcl > $(HANDOFF)/cal_lane/models/$$corner.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	test $$status -eq 0
	for corner in slow typical fast; do \
	  cp $(HANDOFF)/cal_lane/models/cal_lane_$${corner}_limited.lib $(HANDOFF)/cal_lane/cal_lane_$$corner.lib || exit 1; \
	done
	cp constraints/cal_lane.sdc $(HANDOFF)/cal_lane/cal_lane.sdc
	for mode in func scan_shift; do \
	  printf 'set ::SIGNOFF_MODE %s\nset ::clock_tree_built 1\nsource [file join [file dirname [info script]] cal_lane.sdc]\n' $$mode \
	    > $(HANDOFF)/cal_lane/cal_lane_$$mode.sdc; \
	done
	$(PYTHON_EXE) scripts/handoff_manifest.py --level cal_lane --results $(HANDOFF_LANE_RESULTS) --views $(HANDOFF)/cal_lane

# placed cells of the whole design, eight lanes and the top
SIZE_OUT = $(ROOT)/build/size
size:
	mkdir -p $(SIZE_OUT)
	openroad -python -no_splash -exit scripts/count_cells.py --lane $(HANDOFF_LANE_RESULTS)/6_final.odb --top $(TOP_RESULTS)/6_final.odb \
	  > $(SIZE_OUT)/cells.txt; status=$$?; cat $(SIZE_OUT)/cells.txt; exit $$status

# top
# The top's targets are kept with its flow.
-include flow/cal_top/targets.mk

# whole sign-off from a clean checkout
# Both levels are built to GDS, and every check runs even after an earlier
# one has failed, so that each miss is known. The target fails if any did.
# The top is placed while the lane is routed, the lane's checks run beside
# the top's tree and route, and the top's checks beside each other. The lane's
# build and the top's tree and route take NUM_CORES threads, the top's
# placement and the lane's checks CHECK_CORES, the top's sign-off
# TOP_CHECK_CORES. SIGNOFF_FLAGS goes to both sign-off runs; with --record
# they write their figures to runs/signoff.csv, which make release then
# compares. The top is signed off as VARIANT_vt_ck, the routed top after
# its threshold ECO and its clock skew ECO, both swaps of flavour that leave
# every wire as routed. The ECO stage of port buffers, transitions, setup
# and hold (make top-eco VARIANT=VARIANT_vt) is not part of it: its route
# broke the trunk's spacing (runs/cal_top_eco.rst), and the flow itself now
# buffers the scan_out ports and repairs hold into the lanes with a margin.
CHECK_CORES ?= 4
TOP_CHECK_CORES ?= 9
SIGNED_TOP = $(VARIANT)_vt_ck
SIGNED_TOP_RESULTS = $(TOP_WORK)/results/asap7/cal_top/$(SIGNED_TOP)
.PHONY: signoff signoff-lane-route signoff-lane-checks signoff-top-place signoff-top-build
signoff:
	$(MAKE) --no-print-directory $(LANE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory -j2 signoff-lane-route signoff-top-place
	status=0; \
	$(MAKE) --no-print-directory -j2 signoff-lane-checks signoff-top-build || status=1; \
	test -f $(SIGNED_TOP_RESULTS)/6_final.odb || exit 1; \
	$(MAKE) --no-print-directory -j5 -k signoff-top-checks || status=1; \
	exit $$status

# The top is placed with the views of the placed lane, as in every earlier
# run, while the lane is routed; its tree and route read the routed lane's
# timing models. The abstract of both is the same (lane_views.tcl), so the
# top's database holds the routed lane's.
signoff-lane-route:
	$(MAKE) --no-print-directory lane-finish

signoff-top-place:
	$(MAKE) --no-print-directory $(TOP_RESULTS)/3_place.odb NUM_CORES=$(CHECK_CORES)

signoff-lane-checks:
	status=0; \
	$(MAKE) --no-print-directory lane-clocks ODB=$(LANE_RESULTS)/6_final.odb NUM_CORES=$(CHECK_CORES) || status=1; \
	$(MAKE) --no-print-directory lane-signoff NUM_CORES=$(CHECK_CORES) || status=1; \
	python3 scripts/check_clock_matrix.py --config signoff/cal_lane.toml build/signoff/cal_lane_full/crossings/crossings.tsv || status=1; \
	python3 scripts/check_vt_share.py $(LANE_RESULTS)/6_final.odb || status=1; \
	exit $$status

signoff-top-build:
	$(MAKE) --no-print-directory top-final-views
	$(MAKE) --no-print-directory top-finish
	$(MAKE) --no-print-directory top-vt-eco
	$(MAKE) --no-print-directory top-clock-eco

# release bars of both levels, against the recorded figures
.PHONY: release
release:
	status=0; \
	signoff run signoff/cal_lane.toml --release -D variant=$(VARIANT) -j $(CHECK_CORES) --out build/signoff/cal_lane_release || status=1; \
	signoff run signoff/cal_top.toml --release -D variant=$(SIGNED_TOP) -j $(TOP_CHECK_CORES) --out build/signoff/cal_top_release || status=1; \
	exit $$status

SIGNED = VARIANT=$(SIGNED_TOP) LANE_VARIANT=$(VARIANT) LANE_NETLIST=$(LANE_RESULTS)/6_final.v LANE_SPEF=$(LANE_RESULTS)/6_final.spef
signoff-top-checks: signoff-top-signoff signoff-flat signoff-scan signoff-top-small signoff-views
.PHONY: signoff-top-signoff signoff-flat signoff-scan signoff-top-small signoff-views
signoff-top-signoff:
	$(MAKE) --no-print-directory top-signoff $(SIGNED) NUM_CORES=$(TOP_CHECK_CORES)
	python3 scripts/check_clock_matrix.py --config signoff/cal_top.toml build/signoff/cal_top_full/crossings/crossings.tsv

signoff-flat:
	$(MAKE) --no-print-directory flat-timing $(SIGNED) NUM_CORES=2

signoff-scan:
	python3 scripts/scan_shift.py $(SIGNED_TOP_RESULTS)/6_final.v --block $(LANE_RESULTS)/6_final.v --jobs 2 --seconds 1800

signoff-top-small:
	status=0; \
	python3 scripts/check_vt_share.py $(SIGNED_TOP_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory size $(SIGNED) || status=1; \
	exit $$status

signoff-views:
	$(MAKE) --no-print-directory views $(SIGNED) NUM_CORES=2

# continuous integration
# Function checks of both levels, the project's own checks and the lane's
# flow through global placement run side by side. Each own check is also run
# once on its bad input, which it must reject.
.PHONY: ci ci-model ci-lane-function ci-top-function ci-fourstate ci-lane-flow ci-top-early ci-bad-inputs test-record-race test-reset-race test-reset-values
CI_FUNCTION = lock,design,bench,coverage,mutants

ci:
	$(MAKE) --no-print-directory -j7 -k ci-model ci-lane-function ci-top-function ci-fourstate ci-lane-flow ci-top-early ci-bad-inputs test-record-race test-reset-race test-reset-values

ci-model:
	python3 -m pytest -q model

ci-lane-function:
	signoff run signoff/cal_lane.toml --only $(CI_FUNCTION) --out build/signoff/ci_lane_function

ci-top-function:
	signoff run signoff/cal_top.toml --only $(CI_FUNCTION) --out build/signoff/ci_top_function

ci-fourstate:
	python3 scripts/fourstate.py

ci-lane-flow:
	$(MAKE) --no-print-directory lane-ci
	python3 scripts/check_vt_share.py $(LANE_RESULTS)/3_3_place_gp.odb
	python3 scripts/check_latency.py $(LANE_RESULTS)/1_2_yosys.v

# The top's synthesis takes the lane's views from the database that CI placed.
ci-top-early: ci-lane-flow
	$(MAKE) --no-print-directory top-synth LANE_VIEW_SOURCE=$(LANE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/cal_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci_top_early

ci-bad-inputs:
	! openroad -python -exit scripts/check_floorplan.py --settings flow/cal_lane/config.mk tests/cases/lane_floorplan_bad.def
	! python3 scripts/scan_shift.py tests/cases/scan_chain_broken.v
	! python3 scripts/fourstate.py --patch tests/cases/fourstate_no_reset.patch
	! python3 scripts/check_vt_share.py tests/cases/vt_share_slvt.v
	! python3 scripts/check_latency.py tests/cases/latency_stages_bad.v
	! openroad -python -no_splash -exit scripts/count_cells.py --lane tests/cases/size_lane.def --top tests/cases/size_top_no_lanes.def
	! $(MAKE) --no-print-directory flat-timing LANE_NETLIST= TOP_NETLIST=tests/cases/flat_timing_missing_lane.v FLAT_CORNERS=slow FLAT_OUT=$(ROOT)/build/flat/bad_input
	mkdir -p build/flat
	! $(MAKE) --no-print-directory flat-timing LANE_NETLIST= TOP_NETLIST=tests/cases/flat_timing_apb_in_lane.v TOP_SPEF=tests/cases/flat_timing_one_net.spef \
	  LANE_SPEF=tests/cases/flat_timing_one_net.spef FLAT_CORNERS=slow FLAT_OUT=$(ROOT)/build/flat/bad_reference > build/flat/bad_reference.log 2>&1
	grep "flat_timing: apb_clk reaches no register of the top" build/flat/bad_reference.log
	! python3 scripts/check_clock_matrix.py --config signoff/cal_lane.toml tests/cases/crossings_unsynchronized.tsv
	tclsh scripts/clock_rows.tcl tests/cases/clock_rows_open.txt tests/cases/clock_rows_listed.pending
	! tclsh scripts/clock_rows.tcl tests/cases/clock_rows_open.txt tests/cases/clock_rows_unlisted.pending
	! tclsh scripts/clock_rows.tcl tests/cases/clock_rows_met.txt tests/cases/clock_rows_listed.pending
	! tclsh scripts/clock_rows.tcl tests/cases/clock_rows_lane_missed.txt tests/cases/clock_rows_listed.pending
	$(ORFS) DESIGN_CONFIG=$(ROOT)/tests/cases/clocks_deep_tree.mk WORK_HOME=$(ROOT)/build/matrix/clocks_case run RUN_SCRIPT=$(ROOT)/tests/cases/clocks_deep_tree.tcl RUN_LOG_NAME_STEM=build
	! $(ORFS) DESIGN_CONFIG=$(ROOT)/tests/cases/clocks_deep_tree.mk WORK_HOME=$(ROOT)/build/matrix/clocks_case run VIEW_CORNER=slow INSERTION_LIMITS="lane_clk 350" RUN_SCRIPT=$(ROOT)/flow/common/report_clocks.tcl RUN_LOG_NAME_STEM=clocks_insertion
	! $(ORFS) DESIGN_CONFIG=$(ROOT)/tests/cases/clocks_deep_tree.mk WORK_HOME=$(ROOT)/build/matrix/clocks_case run VIEW_CORNER=slow FORWARDED="adc_half_clk lane_clk u_stage_*" RUN_SCRIPT=$(ROOT)/flow/common/report_clocks.tcl RUN_LOG_NAME_STEM=clocks_forwarded
	rm -rf build/bench_bad && mkdir -p build/bench_bad/tree
	cp -r designs rtl tb signoff build/bench_bad/tree
	patch -p1 --batch --forward -d build/bench_bad/tree -i $(ROOT)/tests/cases/bench_stale_window_read.patch
	! (cd build/bench_bad/tree && signoff run signoff/cal_top.toml --only bench --out build/bench) > build/bench_bad/signoff.log
	grep "fail run/test=reset_apb: BENCH FAIL" build/bench_bad/signoff.log
	rm -rf build/bench_half_bad && mkdir -p build/bench_half_bad/tree build/matrix
	cp -r designs rtl tb signoff build/bench_half_bad/tree
	patch -p1 --batch --forward -d build/bench_half_bad/tree -i $(ROOT)/tests/cases/bench_half_clock_every_edge.patch
	! (cd build/bench_half_bad/tree && signoff run signoff/cal_top.toml --only bench --out build/bench) > build/bench_half_bad/signoff.log
	grep "fail run/test=workload: BENCH FAIL, after: ERROR [0-9.]* ns: lane [0-7]: adc_half_clk rose" build/bench_half_bad/signoff.log
	! python3 scripts/check_clock_matrix.py --config signoff/cal_top.toml --sdc func=tests/cases/clock_matrix_multicycle_unlisted.sdc tests/cases/crossings_apb_reset.tsv > build/matrix/multicycle_unlisted.log
	grep "lists no such multicycle" build/matrix/multicycle_unlisted.log
	rm -rf build/bench_capture_bad && mkdir -p build/bench_capture_bad/tree
	cp -r designs rtl tb signoff build/bench_capture_bad/tree
	patch -p1 --batch --forward -d build/bench_capture_bad/tree -i $(ROOT)/tests/cases/bench_capture_on_lane_clk.patch
	! (cd build/bench_capture_bad/tree && signoff run signoff/cal_top.toml --only coverage --out build/cov) > build/bench_capture_bad/signoff.log
	grep "capture registers changed at a lane_clk edge without a lane_half_clk edge" "build/bench_capture_bad/tree/build/cov/coverage/line1/test=workload.log"
	rm -rf build/mutant_bad && mkdir -p build/mutant_bad/depth build/mutant_bad/start build/mutant_bad/pointer build/mutant_bad/test_mode
	cp -r rtl tb build/mutant_bad/depth
	patch -p1 --batch --forward -d build/mutant_bad/depth -i $(ROOT)/tests/cases/mutant_lane_caught_reset_depth.patch
	! $(MAKE) --no-print-directory -C build/mutant_bad/depth -f $(ROOT)/Makefile test-reset-race
	grep "ERROR .*lane: core_seen_reset_n took the core reset's release 2 edges after it, not 3 to 3" build/mutant_bad/depth/build/reset_race/run.log
	cp -r rtl build/mutant_bad/start
	patch -p1 --batch --forward -d build/mutant_bad/start -i $(ROOT)/tests/cases/mutant_lane_out_start_ignored.patch
	! $(MAKE) --no-print-directory test-reset-values RESET_VALUES_RTL=build/mutant_bad/start/rtl RESET_VALUES_OUT=build/mutant_bad/start/test
	grep "BENCH FAIL .*after a flush with out_start low: out_valid was high" build/mutant_bad/start/test/run.log
	cp -r rtl build/mutant_bad/pointer
	patch -p1 --batch --forward -d build/mutant_bad/pointer -i $(ROOT)/tests/cases/mutant_lane_write_sync_no_reset.patch
	! $(MAKE) --no-print-directory test-reset-values RESET_VALUES_RTL=build/mutant_bad/pointer/rtl RESET_VALUES_OUT=build/mutant_bad/pointer/test
	grep "BENCH FAIL .*link reset: the read side sees write pointer Gray 00001" build/mutant_bad/pointer/test/run.log
	cp -r rtl build/mutant_bad/test_mode
	patch -p1 --batch --forward -d build/mutant_bad/test_mode -i $(ROOT)/tests/cases/mutant_lane_caught_reset_test_mode.patch
	! $(MAKE) --no-print-directory test-reset-values RESET_VALUES_RTL=build/mutant_bad/test_mode/rtl RESET_VALUES_OUT=build/mutant_bad/test_mode/test
	grep "BENCH FAIL .*test mode, core reset released: lane core_caught_reset_n is 0 with its raw reset at 1" build/mutant_bad/test_mode/test/run.log

# The lane's record FIFO twice, one copy taking the link reset 300 ps late,
# swept against a lane reset over a core period. RACE_RTL names the RTL
# folder that the test compiles.
RACE_RTL ?= rtl
RACE_FILES = cal_pkg.sv cal_clock_gate.sv cal_sync.sv cal_reset_sync.sv cal_lane_control.sv cal_record_fifo.sv
RACE_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

test-record-race:
	rm -rf build/record_race && mkdir -p build/record_race
	iverilog -g2012 -o build/record_race/record_race.vvp -s cal_record_race_tb -l $(RACE_CELLS) \
	  $(addprefix $(RACE_RTL)/,$(RACE_FILES)) tb/cal_record_race_tb.sv > build/record_race/build.log 2>&1
	vvp -n build/record_race/record_race.vvp > build/record_race/run.log 2>&1
	tail -n 1 build/record_race/run.log | grep -qx "BENCH PASS"

# A core reset cut into a weight reload of the lane and into a waiting APB
# read. One register is forced to miss the first edge after the reset reaches
# it: the lane's acknowledge always, the APB error flag where core_down rises
# between apb edges. The core reset seen on the lane and APB sides is checked
# to change at their clock edges only. RESET_RACE_RTL names the RTL folder
# that the test compiles.
RESET_RACE_RTL ?= rtl
RESET_RACE_FILES = cal_pkg.sv cal_clock_gate.sv cal_sync.sv cal_reset_sync.sv cal_lane_control.sv cal_capture.sv cal_regroup.sv \
  cal_weight_staging.sv cal_weight_bank.sv cal_compressor.sv cal_sum_unit.sv cal_reference_error.sv cal_record_fifo.sv \
  cal_out_fifo.sv cal_lane.sv cal_top_clocks.sv cal_apb_regs.sv

test-reset-race:
	rm -rf build/reset_race && mkdir -p build/reset_race
	iverilog -g2012 -o build/reset_race/reset_race.vvp -s cal_reset_race_tb -l $(RACE_CELLS) \
	  $(addprefix $(RESET_RACE_RTL)/,$(RESET_RACE_FILES)) tb/cal_reset_race_tb.sv > build/reset_race/build.log 2>&1
	vvp -n build/reset_race/reset_race.vvp > build/reset_race/run.log 2>&1
	tail -n 1 build/reset_race/run.log | grep -qx "BENCH PASS"

# The lane's output FIFO under a flush, a core reset and a lane reset, with
# out_start low after each, and every reset synchronizer of the lane and the
# top in test mode with the clocks stopped. RESET_VALUES_RTL names the RTL
# folder that the test compiles, RESET_VALUES_OUT the folder of its logs.
RESET_VALUES_RTL ?= rtl
RESET_VALUES_OUT ?= build/reset_values
RESET_VALUES_FILES = cal_pkg.sv cal_clock_gate.sv cal_sync.sv cal_reset_sync.sv cal_lane_control.sv cal_out_fifo.sv cal_top_clocks.sv

test-reset-values:
	rm -rf $(RESET_VALUES_OUT) && mkdir -p $(RESET_VALUES_OUT)
	iverilog -g2012 -o $(RESET_VALUES_OUT)/reset_values.vvp -s cal_reset_values_tb -l $(RACE_CELLS) \
	  $(addprefix $(RESET_VALUES_RTL)/,$(RESET_VALUES_FILES)) tb/cal_reset_values_tb.sv > $(RESET_VALUES_OUT)/build.log 2>&1
	vvp -n $(RESET_VALUES_OUT)/reset_values.vvp > $(RESET_VALUES_OUT)/run.log 2>&1
	tail -n 1 $(RESET_VALUES_OUT)/run.log | grep -qx "BENCH PASS"
