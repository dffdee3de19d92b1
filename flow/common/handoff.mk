# hand-off views of both levels
# Timing models, abstracts and netlists come from each level's view sessions, one corner a
# session. The rules below add a SPEF for every corner, the constraints of each mode with every
# value resolved, and the top's whole set.
HANDOFF_CORNERS := WC TC BC
HANDOFF_SDC_TCL := flow/common/handoff_sdc.tcl flow/common/sdc_summary.tcl
CHECK_SDC_TCL := flow/common/check_sdc.tcl flow/common/sdc_summary.tcl
MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: handoff-top

# The finish stage writes the SPEF beside its database.
$(LANE_RESULTS)/6_final.spef $(TOP_FINAL_RESULTS)/6_final.spef: %/6_final.spef: %/6_final.odb ;

# resolved constraints
# A plain sta session reads the resolved file with the hand-off netlist, SPEF and the kit's
# Liberty, and must give the same clocks and the same slack at every port and endpoint as the
# flow SDC gave in the session that wrote it. Arguments: the resolved SDC, the design, the
# netlist, the SPEF without its corner, the block libraries of the slow and the fast corner.
# The checked file is copied even when unchanged, since nothing in make reads the copy and an
# older copy would repeat the check at every run.
check_sdc = CHECK_SDC=$(1) CHECK_REFERENCE=$(1).timing CHECK_WORK=$(1).check CHECK_DESIGN=$(2) \
  CHECK_NETLIST=$(3) CHECK_SPEF_SLOW=$(4)_WC.spef CHECK_SPEF_FAST=$(4)_BC.spef \
  CHECK_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM CHECK_BLOCK_LIBS_SLOW='$(5)' CHECK_BLOCK_LIBS_FAST='$(6)' \
  $(STA) -no_splash -exit flow/common/check_sdc.tcl > $(1).check.log 2>&1 \
  || { tail -n 12 $(1).check.log; exit 1; }; tail -n 1 $(1).check.log

# partition
LANE_HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(LANE_HANDOFF)/dprx_lane_$(corner).spef)
LANE_HANDOFF_SDC := $(LANE_HANDOFF)/dprx_lane.sdc $(LANE_HANDOFF)/dprx_lane_shift.sdc

handoff-lane: $(LANE_HANDOFF_SPEF) $(LANE_HANDOFF_SDC)

# ASAP7 has one set of extraction rules, so the SPEF of every corner is the finish stage's.
$(LANE_HANDOFF_SPEF): $(LANE_RESULTS)/6_final.spef
	mkdir -p $(@D)
	$(call copy_if_changed,$<,$@)

$(LANE_HANDOFF_WRITTEN)/%.sdc: $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef \
    $(call stamp,$(LANE_SDC) $(HANDOFF_SDC_TCL))
	mkdir -p $(@D)
	DPRX_HANDOFF_SDC=flow/lane/$*.sdc DPRX_HANDOFF_OUT=$(abspath $@) $(LANE_BACKEND_RUN) NUM_CORES=$(THREADS) \
	  RUN_SCRIPT=flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=6_handoff_$*

$(LANE_HANDOFF_SDC): $(LANE_HANDOFF)/%.sdc: $(LANE_HANDOFF_WRITTEN)/%.sdc $(LANE_HANDOFF)/dprx_lane.v \
    $(LANE_HANDOFF_SPEF) $(call stamp,$(CHECK_SDC_TCL))
	$(call check_sdc,$<,dprx_lane,$(LANE_HANDOFF)/dprx_lane.v,$(LANE_HANDOFF)/dprx_lane,$(MACRO_LIB),$(MACRO_LIB))
	cp $< $@

# top
# The top is handed off as it was routed and repaired, on the routed partition's views. With the placed
# views make would take the top's stages for out of date and run them again.
ifneq ($(filter handoff-top,$(MAKECMDGOALS)),)
ifneq ($(LANE_VIEW_SOURCE),routed)
$(error handoff-top reads the top built on the routed partition: run make LANE_VIEW_SOURCE=routed handoff-top)
endif
endif

TOP_HANDOFF := $(BUILD)/top/handoff
TOP_HANDOFF_WRITTEN := $(TOP_FINAL_RESULTS)/handoff
TOP_HANDOFF_FILES := $(foreach corner,$(HANDOFF_CORNERS),dprx_$(corner).lib) dprx.lef dprx.v
TOP_HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/dprx_$(corner).spef)
TOP_HANDOFF_SDC := $(TOP_HANDOFF)/dprx.sdc $(TOP_HANDOFF)/dprx_shift.sdc
LANE_HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(LANE_HANDOFF)/dprx_lane_$(corner).lib)

handoff-top: $(addprefix $(TOP_HANDOFF)/,$(TOP_HANDOFF_FILES) dprx.gds) $(TOP_HANDOFF_SPEF) $(TOP_HANDOFF_SDC)

# Each session loads one corner, with the partitions' model of that corner.
$(TOP_HANDOFF_WRITTEN)/dprx_%.lib: $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.spef $(LANE_HANDOFF_LIBS) \
    $(call stamp,flow/top/abstract.tcl flow/common/load.tcl $(TOP_SDC))
	DPRX_VIEWS_DIR=$(abspath $(TOP_HANDOFF_WRITTEN)) $(TOP_RUN) FLOW_VARIANT=repair NUM_CORES=$(THREADS) CORNER=$* \
	  'ADDITIONAL_LIBS=$$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(abspath $(LANE_HANDOFF))/dprx_lane_$*.lib' \
	  RUN_SCRIPT=flow/top/abstract.tcl RUN_LOG_NAME_STEM=6_views_$*

# the slow corner's session also writes the netlist and the abstract
$(addprefix $(TOP_HANDOFF_WRITTEN)/,dprx.lef dprx.v): $(TOP_HANDOFF_WRITTEN)/dprx_WC.lib

$(addprefix $(TOP_HANDOFF)/,$(TOP_HANDOFF_FILES)): $(TOP_HANDOFF)/%: $(TOP_HANDOFF_WRITTEN)/%
	mkdir -p $(@D)
	$(call copy_if_changed,$<,$@)

# the partitions' layout is merged in by the flow's stream-out
$(TOP_HANDOFF)/dprx.gds: $(TOP_FINAL_RESULTS)/6_final.gds
	mkdir -p $(@D)
	$(call copy_if_changed,$<,$@)

$(TOP_HANDOFF_SPEF): $(TOP_FINAL_RESULTS)/6_final.spef
	mkdir -p $(@D)
	$(call copy_if_changed,$<,$@)

$(TOP_HANDOFF_WRITTEN)/%.sdc: $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FINAL_RESULTS)/6_final.spef \
    $(call stamp,$(TOP_SDC) $(HANDOFF_SDC_TCL))
	mkdir -p $(@D)
	DPRX_HANDOFF_SDC=flow/top/$*.sdc DPRX_HANDOFF_OUT=$(abspath $@) $(TOP_FINAL_RUN) NUM_CORES=$(THREADS) \
	  RUN_SCRIPT=flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=6_handoff_$*

TOP_CHECK_LIBS_SLOW := $(MACRO_LIB) $(LANE_HANDOFF)/dprx_lane_WC.lib
TOP_CHECK_LIBS_FAST := $(MACRO_LIB) $(LANE_HANDOFF)/dprx_lane_BC.lib

$(TOP_HANDOFF_SDC): $(TOP_HANDOFF)/%.sdc: $(TOP_HANDOFF_WRITTEN)/%.sdc $(TOP_HANDOFF)/dprx.v $(TOP_HANDOFF_SPEF) \
    $(LANE_HANDOFF_LIBS) $(call stamp,$(CHECK_SDC_TCL))
	$(call check_sdc,$<,dprx,$(TOP_HANDOFF)/dprx.v,$(TOP_HANDOFF)/dprx,$(TOP_CHECK_LIBS_SLOW),$(TOP_CHECK_LIBS_FAST))
	cp $< $@
