FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
STA ?= $(shell command -v sta)

BUILD := build
PLATFORM_DIR := $(BUILD)/platform/asap7

# the platform sets DONT_USE_CELLS unconditionally, so the list goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

LANE_CONFIG := flow/lane/config.mk
LANE_RESULTS := $(BUILD)/lane/results/asap7/dprx_lane/base
LANE_RTL := $(sort $(wildcard rtl/lane/*.v rtl/common/*.v))
LANE_SDC := flow/lane/dprx_lane.sdc flow/lane/dprx_lane_shift.sdc

TOP_CONFIG := flow/top/config.mk
TOP_RESULTS := $(BUILD)/top/results/asap7/dprx/base
TOP_RTL := $(sort $(wildcard rtl/top/*.v)) $(LANE_RTL)
TOP_SDC := flow/top/dprx.sdc flow/top/dprx_shift.sdc

.PHONY: all platform platform-update synth synth-lane synth-top early early-lane early-top clean outline \
  floorplan-lane place-lane views-lane floorplan-top place-top report-place report-place-lane \
  report-place-top check-floorplan check-floorplan-lane check-floorplan-top early-lane-placed

all: synth

# content stamps
# Rules name build/stamps/FILE.sha256 instead of a source file. The stamp's rule runs every time but
# rewrites the stamp only when the file's checksum differs, so a stage reruns when an input's content
# changes, never for its date alone. A new stamp takes its file's date, so that a build folder made
# before the stamps existed is not rebuilt.
STAMPS := $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))

# The file is not a prerequisite, or a stamp left from a file that was since removed would pass.
# CI's sub-makes can check one stamp at the same time, so each writes a file of its own and renames it.
$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $*) || exit 1; \
	old=$$(cat $@ 2>/dev/null); \
	if [ "$$sum" != "$$old" ]; then \
	  [ -z "$$old" ] || echo "stamp: $* changed"; \
	  echo "$$sum" > $@.$$$$ && { [ -n "$$old" ] || touch -r $* $@.$$$$; } && mv $@.$$$$ $@; \
	fi

.PHONY: FORCE
FORCE:

# A stage that fails after writing its database (the ECO stage on leftover routing violations)
# must not leave it behind for the next make to take as built.
.DELETE_ON_ERROR:

# A copy is made only when its content differs, so that a stage that reran with the same result
# leaves the copy's date alone and what reads the copy does not rerun.
copy_if_changed = cmp -s $(1) $(2) || cp $(1) $(2)

# platform
platform: $(BUILD)/platform/asap7.done

$(BUILD)/platform/asap7.done: $(call stamp,flow/common/platform.sh rtl/macros/fakeregfile_128x64.v)
	flow/common/platform.sh $(PLATFORM_DIR) rtl/macros/fakeregfile_128x64.v $(FLOW_HOME)/platforms/asap7
	touch $@

# kit update
# A changed copy of the built platform, never the installed kit. KIT_UPDATE=1 runs the ECO stages
# on it, with its banned cells and its extraction rules.
UPDATE_PLATFORM_DIR := $(BUILD)/platform/asap7_update

platform-update: $(UPDATE_PLATFORM_DIR).done

$(UPDATE_PLATFORM_DIR).done: $(BUILD)/platform/asap7.done $(call stamp,flow/common/kit_update.py)
	flow/common/kit_update.py $(PLATFORM_DIR) $(UPDATE_PLATFORM_DIR)
	touch $@

# ECO settings, margins in ps
# A plain ECO reads sign-off's parasitics of the level when they exist. Under the kit update the
# stage extracts with the updated rules instead.
KIT_UPDATE ?=
ECO_VARIANT := $(if $(KIT_UPDATE),kit_update,eco)
ECO_PLATFORM := $(if $(KIT_UPDATE),$(UPDATE_PLATFORM_DIR),$(PLATFORM_DIR))
ECO_BANNED ?= $(if $(KIT_UPDATE),$(UPDATE_PLATFORM_DIR)/banned_cells.txt)
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 10
ECO_ENV = DPRX_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) DPRX_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  DPRX_ECO_BANNED=$(abspath $(ECO_BANNED))
ECO_FLOW_ARGS = FLOW_VARIANT=$(ECO_VARIANT) PLATFORM_DIR=$(abspath $(ECO_PLATFORM))
eco_spef_env = $(if $(and $(if $(KIT_UPDATE),,1),$(wildcard $(1)/SS.spef)),\
  DPRX_ECO_SPEF_SLOW=$(abspath $(1))/SS.spef DPRX_ECO_SPEF_FAST=$(abspath $(1))/FF.spef)

# synthesis
synth: synth-lane synth-top

synth-lane: $(BUILD)/lane/synth.v $(BUILD)/lane/synth_cells.txt $(BUILD)/lane/synth_timing.txt

$(LANE_RESULTS)/1_2_yosys.v: $(BUILD)/platform/asap7.done $(call stamp,$(LANE_RTL) $(LANE_CONFIG) $(LANE_SDC) flow/common/synth.tcl)
	$(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) clean_synth
	$(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) $(abspath $(LANE_RESULTS))/1_2_yosys.v

$(BUILD)/lane/synth.v: $(LANE_RESULTS)/1_2_yosys.v
	$(call copy_if_changed,$<,$@)

$(BUILD)/lane/synth_cells.txt: $(BUILD)/lane/synth.v $(call stamp,flow/common/cell_count.py)
	flow/common/cell_count.py $< --top dprx_lane --json $(BUILD)/lane/synth_cells.json > $@

$(BUILD)/lane/synth_timing.txt: $(BUILD)/lane/synth.v $(BUILD)/platform/asap7.done \
    $(call stamp,$(LANE_CONFIG) $(LANE_SDC) flow/common/synth_timing.tcl)
	DPRX_NETLIST=$(abspath $<) DPRX_TIMING_REPORT=$(abspath $@) $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) \
	  run RUN_SCRIPT=$(abspath flow/common/synth_timing.tcl) RUN_LOG_NAME_STEM=1_3_synth_timing OPENROAD_EXE=$(STA)

synth-top: $(BUILD)/top/synth.v $(BUILD)/top/synth_cells.txt $(BUILD)/top/synth_timing.txt

$(TOP_RESULTS)/1_2_yosys.v: $(BUILD)/platform/asap7.done $(call stamp,$(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) flow/common/synth.tcl)
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) clean_synth
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) $(abspath $(TOP_RESULTS))/1_2_yosys.v

$(BUILD)/top/synth.v: $(TOP_RESULTS)/1_2_yosys.v
	$(call copy_if_changed,$<,$@)

$(BUILD)/top/synth_cells.txt: $(BUILD)/top/synth.v $(call stamp,flow/common/cell_count.py)
	flow/common/cell_count.py $< --top dprx --json $(BUILD)/top/synth_cells.json > $@

$(BUILD)/top/synth_timing.txt: $(BUILD)/top/synth.v $(BUILD)/platform/asap7.done \
    $(call stamp,$(TOP_CONFIG) $(TOP_SDC) flow/common/synth_timing.tcl)
	DPRX_NETLIST=$(abspath $<) DPRX_TIMING_REPORT=$(abspath $@) $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) \
	  run RUN_SCRIPT=$(abspath flow/common/synth_timing.tcl) RUN_LOG_NAME_STEM=1_3_synth_timing OPENROAD_EXE=$(STA)

# outline
# Derives the die from both synthesized netlists, for comparison with the frozen
# flow/common/outline.tcl that the floorplans read.
outline: $(BUILD)/outline.tcl

$(BUILD)/outline.tcl: $(BUILD)/lane/synth.v $(BUILD)/top/synth.v $(call stamp,flow/common/derive_outline.tcl)
	LANE_NETLIST=$(BUILD)/lane/synth.v TOP_NETLIST=$(BUILD)/top/synth.v OUTLINE_FILE=$@ \
	  openroad -exit -no_init -no_splash flow/common/derive_outline.tcl
	diff $@ flow/common/outline.tcl || echo "outline: $@ differs from flow/common/outline.tcl"

# floorplan and placement
# Each stage is an OpenROAD script run in its level's ORFS environment. It reads the database
# that the stage before it saved in the results folder and saves its own there.
LANE_RUN := $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) run
LANE_VIEWS_DIR := $(BUILD)/lane/views
FLOORPLAN_TCL := flow/common/load.tcl flow/common/outline.tcl flow/common/scan.tcl flow/common/pins.tcl

floorplan-lane: $(BUILD)/lane/2_floorplan.odb

place-lane: $(BUILD)/lane/3_place.odb

# The platform and the configuration are named again here, since a synthesis that reran on them can
# leave synth.v as it was.
$(LANE_RESULTS)/2_1_floorplan.odb: $(BUILD)/lane/synth.v $(BUILD)/platform/asap7.done \
    $(call stamp,$(LANE_CONFIG) $(LANE_SDC) $(FLOORPLAN_TCL) flow/lane/floorplan.tcl)
	$(LANE_RUN) RUN_SCRIPT=flow/lane/floorplan.tcl RUN_LOG_NAME_STEM=2_1_floorplan

$(LANE_RESULTS)/2_2_floorplan_macro.odb: $(LANE_RESULTS)/2_1_floorplan.odb $(call stamp,flow/lane/macro_place.tcl)
	$(LANE_RUN) RUN_SCRIPT=flow/lane/macro_place.tcl RUN_LOG_NAME_STEM=2_2_floorplan_macro

$(LANE_RESULTS)/2_3_floorplan_tapcell.odb: $(LANE_RESULTS)/2_2_floorplan_macro.odb $(call stamp,flow/lane/tapcell.tcl)
	$(LANE_RUN) RUN_SCRIPT=flow/lane/tapcell.tcl RUN_LOG_NAME_STEM=2_3_floorplan_tapcell

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/2_3_floorplan_tapcell.odb $(call stamp,flow/lane/pdn.tcl)
	$(LANE_RUN) RUN_SCRIPT=flow/lane/pdn.tcl RUN_LOG_NAME_STEM=2_4_floorplan_pdn

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_RESULTS)/2_floorplan.odb $(call stamp,flow/lane/global_place.tcl flow/common/scan.tcl)
	$(LANE_RUN) RUN_SCRIPT=flow/lane/global_place.tcl RUN_LOG_NAME_STEM=3_3_place_gp

$(LANE_RESULTS)/3_4_place_resized.odb: $(LANE_RESULTS)/3_3_place_gp.odb $(call stamp,flow/common/resize.tcl)
	$(LANE_RUN) RUN_SCRIPT=flow/common/resize.tcl RUN_LOG_NAME_STEM=3_4_place_resized

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_4_place_resized.odb $(call stamp,flow/common/detail_place.tcl)
	$(LANE_RUN) RUN_SCRIPT=flow/common/detail_place.tcl RUN_LOG_NAME_STEM=3_5_place_dp

$(BUILD)/lane/2_floorplan.odb: $(LANE_RESULTS)/2_floorplan.odb
	$(call copy_if_changed,$<,$@)

$(BUILD)/lane/3_place.odb: $(LANE_RESULTS)/3_place.odb
	$(call copy_if_changed,$<,$@)
	$(call copy_if_changed,$(LANE_RESULTS)/3_place.sdc,$(BUILD)/lane/3_place.sdc)

# partition views for the top
# Abstract and timing model of the placed partition, with ideal clocks, one corner a session. The
# sessions write into the results folder, and the views folder takes copies of what changed.
LANE_VIEWS_WRITTEN := $(LANE_RESULTS)/views
LANE_VIEW_FILES := $(foreach corner,WC TC BC,dprx_lane_$(corner).lib) dprx_lane.lef

views-lane: $(addprefix $(LANE_VIEWS_DIR)/,$(LANE_VIEW_FILES))

$(LANE_VIEWS_WRITTEN)/dprx_lane_%.lib: $(LANE_RESULTS)/3_place.odb $(call stamp,flow/lane/abstract.tcl)
	DPRX_VIEWS_DIR=$(abspath $(LANE_VIEWS_WRITTEN)) DPRX_VIEW_STAGE=3_place $(LANE_RUN) CORNER=$* \
	  RUN_SCRIPT=flow/lane/abstract.tcl RUN_LOG_NAME_STEM=3_6_views_$*

# every session rewrites the abstract
$(LANE_VIEWS_WRITTEN)/dprx_lane.lef: $(foreach corner,WC TC BC,$(LANE_VIEWS_WRITTEN)/dprx_lane_$(corner).lib)

$(addprefix $(LANE_VIEWS_DIR)/,$(LANE_VIEW_FILES)): $(LANE_VIEWS_DIR)/%: $(LANE_VIEWS_WRITTEN)/%
	mkdir -p $(@D)
	$(call copy_if_changed,$<,$@)

# top
# The top reads the placed partition's views unless LANE_VIEW_SOURCE is routed, as for the
# back end, when it reads the routed partition's hand-off views.
LANE_VIEW_SOURCE ?= placed
TOP_LANE_VIEWS := $(if $(filter routed,$(LANE_VIEW_SOURCE)),$(BUILD)/lane/handoff,$(LANE_VIEWS_DIR))
TOP_RUN := $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) run

floorplan-top: $(BUILD)/top/2_floorplan.odb

place-top: $(BUILD)/top/3_place.odb

$(TOP_RESULTS)/2_1_floorplan.odb: $(BUILD)/top/synth.v $(BUILD)/platform/asap7.done \
    $(call stamp,$(TOP_CONFIG) $(TOP_SDC) $(FLOORPLAN_TCL) flow/top/floorplan.tcl) \
    $(TOP_LANE_VIEWS)/dprx_lane.lef $(TOP_LANE_VIEWS)/dprx_lane_WC.lib
	$(TOP_RUN) RUN_SCRIPT=flow/top/floorplan.tcl RUN_LOG_NAME_STEM=2_1_floorplan

$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(TOP_RESULTS)/2_1_floorplan.odb $(call stamp,flow/top/macro_place.tcl)
	$(TOP_RUN) RUN_SCRIPT=flow/top/macro_place.tcl RUN_LOG_NAME_STEM=2_2_floorplan_macro

$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(TOP_RESULTS)/2_2_floorplan_macro.odb $(call stamp,flow/top/tapcell.tcl)
	$(TOP_RUN) RUN_SCRIPT=flow/top/tapcell.tcl RUN_LOG_NAME_STEM=2_3_floorplan_tapcell

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_3_floorplan_tapcell.odb $(call stamp,flow/top/pdn.tcl)
	$(TOP_RUN) RUN_SCRIPT=flow/top/pdn.tcl RUN_LOG_NAME_STEM=2_4_floorplan_pdn

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(call stamp,flow/top/global_place.tcl flow/common/scan.tcl)
	$(TOP_RUN) RUN_SCRIPT=flow/top/global_place.tcl RUN_LOG_NAME_STEM=3_3_place_gp

$(TOP_RESULTS)/3_4_place_resized.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(call stamp,flow/common/resize.tcl)
	$(TOP_RUN) RUN_SCRIPT=flow/common/resize.tcl RUN_LOG_NAME_STEM=3_4_place_resized

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_4_place_resized.odb $(call stamp,flow/common/detail_place.tcl)
	$(TOP_RUN) RUN_SCRIPT=flow/common/detail_place.tcl RUN_LOG_NAME_STEM=3_5_place_dp

$(BUILD)/top/2_floorplan.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(call copy_if_changed,$<,$@)

$(BUILD)/top/3_place.odb: $(TOP_RESULTS)/3_place.odb
	$(call copy_if_changed,$<,$@)
	$(call copy_if_changed,$(TOP_RESULTS)/3_place.sdc,$(BUILD)/top/3_place.sdc)

# placement reports and floorplan rules
# Timing at the slow corner, congestion after a trial global route, an IR estimate and a
# picture of each level, then the project's check of the floorplan and scan targets.
report-place: report-place-lane report-place-top

report-place-lane: $(BUILD)/lane/3_place.odb $(call stamp,flow/common/report_place.tcl)
	$(LANE_RUN) RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_7_place_report

report-place-top: $(BUILD)/top/3_place.odb $(call stamp,flow/common/report_place.tcl)
	$(TOP_RUN) RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_7_place_report

check-floorplan: check-floorplan-lane check-floorplan-top

CHECK_FLOORPLAN := openroad -python -exit -no_splash signoff/scripts/check_floorplan.py

check-floorplan-lane: $(BUILD)/lane/2_floorplan.odb $(BUILD)/lane/3_place.odb $(call stamp,signoff/scripts/check_floorplan.py)
	$(CHECK_FLOORPLAN) --level lane --floorplan $(BUILD)/lane/2_floorplan.odb --placed $(BUILD)/lane/3_place.odb

check-floorplan-top: $(BUILD)/top/2_floorplan.odb $(BUILD)/top/3_place.odb $(call stamp,signoff/scripts/check_floorplan.py)
	$(CHECK_FLOORPLAN) --level top --floorplan $(BUILD)/top/2_floorplan.odb --placed $(BUILD)/top/3_place.odb

early-lane-placed: $(BUILD)/lane/3_place.odb
	signoff run signoff/dprx_lane.toml --early $< --out $(BUILD)/early_lane_placed -j $(THREADS)

# constraint checks before routing
early: early-lane early-top

early-lane: $(BUILD)/lane/synth.v
	signoff run signoff/dprx_lane.toml --early $< --out $(BUILD)/early_lane -j $(THREADS)

# the partition's timing views, once all three are written
LANE_VIEWS := $(foreach corner,WC TC BC,$(LANE_VIEWS_DIR)/dprx_lane_$(corner).lib)
LANE_LIBS := $(if $(filter-out $(wildcard $(LANE_VIEWS)),$(LANE_VIEWS)),,-D lane_lib_slow=$(word 1,$(LANE_VIEWS)) \
  -D lane_lib_typical=$(word 2,$(LANE_VIEWS)) -D lane_lib_fast=$(word 3,$(LANE_VIEWS)))

early-top: $(BUILD)/top/synth.v
	signoff run signoff/dprx.toml --early $< --out $(BUILD)/early_top -j $(THREADS) $(LANE_LIBS)

clean:
	rm -rf $(BUILD)/platform $(BUILD)/lane $(BUILD)/top $(BUILD)/early_lane $(BUILD)/early_top $(STAMPS)

# clock tree, routing and views of the partition, then of the top
include flow/lane/backend.mk
include flow/top/backend.mk

# hand-off views of both levels
include flow/common/handoff.mk

# own checks that signoff does not make
include signoff/scripts/checks.mk

# apb slave and register file under reset sweeps
.PHONY: sim-apb-crossing

sim-apb-crossing:
	THREADS=$(THREADS) tb/top/run_apb_crossing.sh

# continuous integration
# Each step leaves its log and its result (pass or fail, with seconds) under build/ci. A failed step
# stops only the steps that need its results, and the summary counts a step that never ran as failed.
# Steps run side by side within CI_CORES, each tool on THREADS of them.
CI_DIR := $(BUILD)/ci
CI_CORES ?= 15
CI_JOBS ?= $(shell expr $(CI_CORES) / $(THREADS) \| 1)
CI_CHECKS := lock,design,bench,mutants,coverage

# the flow's critical path first, so that make starts it ahead of the rest
CI_STEPS := platform synth-lane place-lane views-lane synth-top place-top early-top floorplan-top scan-top \
  function-top function-lane early-lane floorplan-lane scan-lane reset-lane reset-top vt-lane vt-top \
  latency-fec1 apb-crossing model

# a signoff step passes on exit 0 with PASS or PARTIAL as the verdict, its last line
CI_VERDICT = tail -n 1 $(CI_DIR)/logs/$*.log | grep -Eq '^SIGNOFF (PASS|PARTIAL)( |$$)'

ci_platform = $(MAKE) platform
ci_synth-lane = $(MAKE) synth-lane
ci_synth-top = $(MAKE) synth-top
ci_place-lane = $(MAKE) floorplan-lane place-lane
ci_views-lane = $(MAKE) views-lane
ci_place-top = $(MAKE) floorplan-top place-top
ci_early-lane = signoff run signoff/dprx_lane.toml --early $(BUILD)/lane/3_place.odb --out $(CI_DIR)/early_lane \
  -j $(THREADS) && $(CI_VERDICT)
ci_early-top = signoff run signoff/dprx.toml --early $(BUILD)/top/3_place.odb --out $(CI_DIR)/early_top -j $(THREADS) \
  -D lane_lib_slow=$(word 1,$(LANE_VIEWS)) -D lane_lib_typical=$(word 2,$(LANE_VIEWS)) \
  -D lane_lib_fast=$(word 3,$(LANE_VIEWS)) && $(CI_VERDICT)
ci_floorplan-lane = $(MAKE) check-floorplan-lane
ci_floorplan-top = $(MAKE) check-floorplan-top
ci_scan-lane = $(MAKE) check-scan-lane
ci_scan-top = $(MAKE) check-scan-top
ci_reset-lane = $(MAKE) check-reset-lane
ci_reset-top = $(MAKE) check-reset-top
ci_vt-lane = $(MAKE) check-vt-lane
ci_vt-top = $(MAKE) check-vt-top
ci_latency-fec1 = $(MAKE) sim-latency-fec1
ci_apb-crossing = $(MAKE) sim-apb-crossing
ci_function-lane = signoff run signoff/dprx_lane.toml --only $(CI_CHECKS) --out $(CI_DIR)/function_lane \
  -j $(THREADS) && $(CI_VERDICT)
ci_function-top = signoff run signoff/dprx.toml --only $(CI_CHECKS) --out $(CI_DIR)/function_top \
  -j $(THREADS) && $(CI_VERDICT)
ci_model = python3 -m pytest -q model/tests

# Only one sub-make at a time may build a file, so steps that share an input wait for the step
# that makes it. Top synthesis goes before the views exist, which the top's configuration reads.
ci-synth-lane ci-synth-top: ci-platform
ci-place-lane ci-reset-lane: ci-synth-lane
ci-views-lane: ci-place-lane ci-synth-top
ci-place-top: ci-views-lane
ci-early-lane ci-floorplan-lane ci-scan-lane: ci-place-lane
ci-early-top ci-floorplan-top: ci-place-top
ci-scan-top: ci-place-top ci-scan-lane
ci-reset-top: ci-synth-lane ci-synth-top
ci-vt-lane: ci-scan-lane
ci-vt-top: ci-scan-top

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))

ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)/logs
	-$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-steps
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result="not run"; seconds="-"; \
	  if [ -f $(CI_DIR)/$$step.result ]; then read result seconds < $(CI_DIR)/$$step.result; fi; \
	  printf '  %-16s %-8s %6s s\n' $$step "$$result" "$$seconds"; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for step in $(CI_STEPS); do \
	  if grep -qs '^fail' $(CI_DIR)/$$step.result; then \
	    echo "--- $$step, last lines of $(CI_DIR)/logs/$$step.log"; tail -n 20 $(CI_DIR)/logs/$$step.log; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-steps: $(addprefix ci-,$(CI_STEPS))

$(addprefix ci-,$(CI_STEPS)): ci-%:
	@start=$$(date +%s); \
	if ( $(ci_$*) ) > $(CI_DIR)/logs/$*.log 2>&1; then result=pass; else result=fail; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_DIR)/$*.result; \
	echo "ci step $*: $$result in $$seconds s"; \
	[ $$result = pass ]

# sign-off of every level
# The partition is built and handed off first (with the updated copy of the kit, which both ECOs
# read). Then its sign-off run, its ECO under the kit update and the top's build on the routed
# partition's views run side by side; the top's sign-off run and its ECO follow the top's build, the
# ECO also the partition's, and each top run also follows the partition's run of the same GDS; the
# project's own checks come last. At most SIGNOFF_JOBS steps run at a
# time. Each build step is a make of its own that builds one target at a time (-j1), and no two
# steps that can run together build the same file. No build step reads a sign-off run's output, so
# the order does not change a build. A failing step does not stop the others, and the target fails
# at the end if any did. Each step writes its log to build/signoff_steps/logs.
SIGNOFF_THREADS ?= 4
SIGNOFF_JOBS ?= 3
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from each run's figures, after a change that moves them
SIGNOFF_FLAGS ?=
SIGNOFF_DIR := $(BUILD)/signoff_steps
# The builds take the thread count of the recorded runs, since placement and the router's
# results can change with it.
SIGNOFF_BUILD = $(MAKE) -j1 --no-print-directory THREADS=8
SIGNOFF_STEPS := lane-build signoff-lane lane-eco-build lane-eco-check signoff-lane-eco top-build \
  signoff-top top-eco-build top-eco-check signoff-top-eco own-checks

so_lane-build = $(SIGNOFF_BUILD) final-lane handoff-lane platform-update
so_signoff-lane = signoff run signoff/dprx_lane.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
so_lane-eco-build = $(SIGNOFF_BUILD) KIT_UPDATE=1 eco-lane handoff-eco-lane
so_lane-eco-check = $(SIGNOFF_BUILD) KIT_UPDATE=1 check-eco-lane
so_signoff-lane-eco = signoff run signoff/dprx_lane_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
so_top-build = $(SIGNOFF_BUILD) LANE_VIEW_SOURCE=routed final-top handoff-top
so_signoff-top = signoff run signoff/dprx.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
so_top-eco-build = $(SIGNOFF_BUILD) LANE_VIEW_SOURCE=routed KIT_UPDATE=1 eco-top
so_top-eco-check = $(SIGNOFF_BUILD) LANE_VIEW_SOURCE=routed KIT_UPDATE=1 check-eco-top
so_signoff-top-eco = signoff run signoff/dprx_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
so_own-checks = $(SIGNOFF_BUILD) LANE_VIEW_SOURCE=routed check-floorplan check-scan check-reset check-vt \
  check-flat-timing check-flat-timing-eco

signoff-step-signoff-lane signoff-step-lane-eco-build signoff-step-top-build: signoff-step-lane-build
signoff-step-lane-eco-check signoff-step-signoff-lane-eco: signoff-step-lane-eco-build
# The top's levels check reads the partition's own sign-off report of the same GDS, so each top run
# waits for that run.
signoff-step-signoff-top: signoff-step-top-build signoff-step-signoff-lane
signoff-step-top-eco-build: signoff-step-top-build signoff-step-lane-eco-build
signoff-step-top-eco-check signoff-step-signoff-top-eco: signoff-step-top-eco-build
signoff-step-signoff-top-eco: signoff-step-signoff-lane-eco
signoff-step-own-checks: $(addprefix signoff-step-,$(filter-out own-checks,$(SIGNOFF_STEPS)))

.PHONY: signoff signoff-steps $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff:
	@rm -rf $(SIGNOFF_DIR); mkdir -p $(SIGNOFF_DIR)/logs
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  result="not run"; seconds="-"; \
	  if [ -f $(SIGNOFF_DIR)/$$step.result ]; then read result seconds < $(SIGNOFF_DIR)/$$step.result; fi; \
	  printf '  %-18s %-8s %6s s  %s\n' $$step "$$result" "$$seconds" "$$(tail -n 1 $(SIGNOFF_DIR)/logs/$$step.log 2>/dev/null)"; \
	  [ "$$result" = pass ] || failed="$$failed $$step"; \
	done; \
	for step in $$failed; do \
	  echo "--- $$step, last lines of $(SIGNOFF_DIR)/logs/$$step.log"; tail -n 20 $(SIGNOFF_DIR)/logs/$$step.log 2>/dev/null; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"

signoff-steps: $(addprefix signoff-step-,$(SIGNOFF_STEPS))

# A step's make target passes whatever the step's result, so that the steps after it still run.
$(addprefix signoff-step-,$(SIGNOFF_STEPS)): signoff-step-%:
	@start=$$(date +%s); echo "signoff step $*: started at $$(date +%H:%M:%S)"; \
	if ( $(so_$*) ) > $(SIGNOFF_DIR)/logs/$*.log 2>&1; then result=pass; else result=fail; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(SIGNOFF_DIR)/$*.result; \
	echo "signoff step $*: $$result in $$seconds s"

# layout pictures of the final databases, M7 to M9 hidden (runs/img holds copies of them)
# A picture reads a database that the build made and builds nothing: the database is not a
# prerequisite, since make would otherwise rebuild the top on the placed partition's views (the
# default LANE_VIEW_SOURCE) when a picture is asked for alone.
PICTURE_WIDTH ?= 720
.PHONY: picture picture-lane picture-top picture-eco-top
picture: picture-lane picture-top
picture-lane: $(BUILD)/pictures/lane_final.png
picture-top: $(BUILD)/pictures/top_final.png
picture-eco-top: $(BUILD)/pictures/top_kit_update.png

PICTURE_DB_lane_final := $(BUILD)/lane/final.odb
PICTURE_DB_top_final := $(BUILD)/top/final.odb
PICTURE_DB_top_kit_update := $(BUILD)/top/kit_update.odb
$(BUILD)/pictures/%.png: FORCE
	@test -f "$(PICTURE_DB_$*)" || { echo "picture: $(PICTURE_DB_$*) is not built"; exit 1; }
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DPRX_PICTURE_DB=$(abspath $(PICTURE_DB_$*)) DPRX_PICTURE_PNG=$(abspath $@) \
	  DPRX_PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -no_splash -exit flow/common/picture.tcl
