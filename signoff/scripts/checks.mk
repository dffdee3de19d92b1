BUILD ?= build
CHECKS_DIR := $(BUILD)/checks
CHECK_RESET := signoff/scripts/check_reset.py
CHECK_SCAN := signoff/scripts/check_scan.py
MACRO_MODEL := rtl/macros/fakeregfile_128x64.v

.PHONY: check-reset check-reset-lane check-reset-top check-scan check-scan-lane check-scan-top \
  check-vt check-vt-lane check-vt-top \
  check-reset-lane-rtl check-reset-lane-synth check-reset-lane-final \
  check-reset-top-rtl check-reset-top-synth check-reset-top-final

check-reset: check-reset-lane check-reset-top

check-scan: check-scan-lane check-scan-top

# netlists written from a level's database
$(CHECKS_DIR)/lane/%.v: $(BUILD)/lane/%.odb $(call stamp,signoff/scripts/write_netlist.tcl)
	mkdir -p $(@D)
	CHECK_DATABASE=$< CHECK_NETLIST=$@ openroad -exit -no_init -no_splash -threads 1 signoff/scripts/write_netlist.tcl

$(CHECKS_DIR)/top/%.v: $(BUILD)/top/%.odb $(call stamp,signoff/scripts/write_netlist.tcl)
	mkdir -p $(@D)
	CHECK_DATABASE=$< CHECK_NETLIST=$@ openroad -exit -no_init -no_splash -threads 1 signoff/scripts/write_netlist.tcl

# four-state reset check
# The final netlist is checked once the routed database exists. Until then the target says so and
# checks the RTL and the synthesized netlist.
LANE_RESET_RTL := $(sort $(wildcard rtl/common/*.v rtl/lane/*.v)) $(MACRO_MODEL)
TOP_RESET_RTL := $(sort $(wildcard rtl/common/*.v rtl/lane/*.v rtl/top/*.v)) $(MACRO_MODEL)

check-reset-lane: check-reset-lane-rtl check-reset-lane-synth $(if $(wildcard $(BUILD)/lane/final.odb),check-reset-lane-final)
	$(if $(wildcard $(BUILD)/lane/final.odb),,@echo "check-reset dprx_lane final: not run, no $(BUILD)/lane/final.odb yet")

check-reset-lane-rtl:
	$(CHECK_RESET) dprx_lane $(LANE_RESET_RTL) --label rtl --work $(CHECKS_DIR)/reset/lane_rtl

check-reset-lane-synth: $(BUILD)/lane/synth.v
	$(CHECK_RESET) dprx_lane $< $(MACRO_MODEL) --gate --label synth --work $(CHECKS_DIR)/reset/lane_synth

check-reset-lane-final: $(CHECKS_DIR)/lane/final.v
	$(CHECK_RESET) dprx_lane $< $(MACRO_MODEL) --gate --label final --work $(CHECKS_DIR)/reset/lane_final

check-reset-top: check-reset-top-rtl check-reset-top-synth $(if $(wildcard $(BUILD)/top/final.odb),check-reset-top-final)
	$(if $(wildcard $(BUILD)/top/final.odb),,@echo "check-reset dprx final: not run, no $(BUILD)/top/final.odb yet")

check-reset-top-rtl:
	$(CHECK_RESET) dprx $(TOP_RESET_RTL) --label rtl --work $(CHECKS_DIR)/reset/top_rtl

check-reset-top-synth: $(BUILD)/top/synth.v $(BUILD)/lane/synth.v
	$(CHECK_RESET) dprx $^ $(MACRO_MODEL) --gate --label synth --work $(CHECKS_DIR)/reset/top_synth

check-reset-top-final: $(CHECKS_DIR)/top/final.v $(CHECKS_DIR)/lane/final.v
	$(CHECK_RESET) dprx $^ $(MACRO_MODEL) --gate --label final --work $(CHECKS_DIR)/reset/top_final

# scan shift check
# Chains are stitched after global placement, so the placed database is checked until the routed one
# exists. The chain tables are the physical flow's own reports.
LANE_SCAN_STAGE := $(if $(wildcard $(BUILD)/lane/final.odb),final,3_place)
TOP_SCAN_STAGE := $(if $(wildcard $(BUILD)/top/final.odb),final,3_place)
LANE_CHAINS := $(BUILD)/lane/reports/asap7/dprx_lane/base/scan_chains.txt
TOP_CHAINS := $(BUILD)/top/reports/asap7/dprx/base/scan_chains.txt

check-scan-lane: $(CHECKS_DIR)/lane/$(LANE_SCAN_STAGE).v
	$(CHECK_SCAN) --top dprx_lane --netlist $< --chains $(LANE_CHAINS) --label $(LANE_SCAN_STAGE) \
	  --work $(CHECKS_DIR)/scan/lane_$(LANE_SCAN_STAGE)

check-scan-top: $(CHECKS_DIR)/top/$(TOP_SCAN_STAGE).v $(CHECKS_DIR)/lane/$(LANE_SCAN_STAGE).v
	$(CHECK_SCAN) --top dprx --netlist $< --chains $(TOP_CHAINS) \
	  --partition dprx_lane $(CHECKS_DIR)/lane/$(LANE_SCAN_STAGE).v $(LANE_CHAINS) \
	  --label $(TOP_SCAN_STAGE) --work $(CHECKS_DIR)/scan/top_$(TOP_SCAN_STAGE)

# Vt mix, SLVT at most 32% of the standard cells of each level
CHECK_VT := signoff/scripts/check_vt.py

check-vt: check-vt-lane check-vt-top

check-vt-lane: $(CHECKS_DIR)/lane/$(LANE_SCAN_STAGE).v
	$(CHECK_VT) --top dprx_lane --netlist $< --label $(LANE_SCAN_STAGE)

check-vt-top: $(CHECKS_DIR)/top/$(TOP_SCAN_STAGE).v
	$(CHECK_VT) --top dprx --netlist $< --label $(TOP_SCAN_STAGE)

# decode latency at FEC_DECODERS = 1, which the signoff bench may not set
.PHONY: sim-latency-fec1

sim-latency-fec1:
	THREADS=$(THREADS) tb/lane/run_latency_fec1.sh

# flat timing across both levels
# Each level's netlist and parasitics are the ones that its own signoff run extracted, and each corner
# is timed in a session of its own.
FLAT_DIR := $(CHECKS_DIR)/flat
FLAT_LANE_OUT ?= $(BUILD)/signoff/dprx_lane
FLAT_TOP_OUT ?= $(BUILD)/signoff/dprx

.PHONY: check-flat-timing check-flat-timing-slow check-flat-timing-fast check-flat-timing-eco

check-flat-timing: check-flat-timing-slow check-flat-timing-fast

# the same on the ECO'd netlists and parasitics, which the ECO configurations' sign-off runs extracted
check-flat-timing-eco:
	$(MAKE) --no-print-directory check-flat-timing FLAT_LANE_OUT=$(BUILD)/signoff/dprx_lane_eco \
	  FLAT_TOP_OUT=$(BUILD)/signoff/dprx_eco FLAT_DIR=$(CHECKS_DIR)/flat_eco

FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF

check-flat-timing-slow check-flat-timing-fast: check-flat-timing-%:
	mkdir -p $(FLAT_DIR)
	FLAT_CORNER=$* FLAT_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
	  FLAT_MACRO_LIB=$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$(FLAT_SPEF_$*).spef \
	  FLAT_LANE_NETLIST=$(FLAT_LANE_OUT)/layout/final.v FLAT_LANE_SPEF=$(FLAT_LANE_OUT)/parasitics/$(FLAT_SPEF_$*).spef \
	  FLAT_SDC=flow/top/dprx.sdc FLAT_REPORT=$(FLAT_DIR)/$*.rpt \
	  $(STA) -no_splash -exit signoff/scripts/flat_timing.tcl

# ECO change share and banned cells
# Each level's ECO database against the routed database that it started from. The banned list is
# the kit update's when KIT_UPDATE is set.
CHECK_ECO := openroad -python -exit -no_splash signoff/scripts/eco_changes.py
ECO_BANNED_ARGUMENT = $(if $(ECO_BANNED),--banned $(ECO_BANNED))

.PHONY: check-eco check-eco-lane check-eco-top

check-eco: check-eco-lane check-eco-top

check-eco-lane: $(BUILD)/lane/$(ECO_VARIANT).odb $(call stamp,signoff/scripts/eco_changes.py)
	$(CHECK_ECO) --label dprx_lane --start $(LANE_RESULTS)/6_final.odb --eco $< $(ECO_BANNED_ARGUMENT)

check-eco-top: $(BUILD)/top/$(ECO_VARIANT).odb $(call stamp,signoff/scripts/eco_changes.py)
	$(CHECK_ECO) --label dprx --start $(TOP_FINAL_RESULTS)/6_final.odb --eco $< $(ECO_BANNED_ARGUMENT)
