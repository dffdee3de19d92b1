# clock tree, routing and finish of the top
# The top's back end reads the routed partition's views (LANE_VIEW_SOURCE = routed), which
# `make signoff` sets. Every stage after placement times the slow and the fast corner together.
TOP_BACKEND_THREADS ?= 4
# The detailed route is most of the top's run time and takes the machine's 14 free cores. The
# tree and the repairs run at a fixed 4, since the tree came out differently at another count
# (run 012).
TOP_ROUTE_THREADS ?= 14
# Each corner reads the partition's model of that corner: with the slow model at the fast corner,
# the partition's clock-to-output is too late there and hides hold misses at its ports.
TOP_BACKEND_RUN = $(TOP_RUN) NUM_CORES=$(TOP_BACKEND_THREADS) CORNERS='slow fast' \
  'SLOW_LIB_FILES=$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  'FAST_LIB_FILES=$$(BC_NLDM_LIB_FILES) $$(subst _WC.lib,_BC.lib,$$(ADDITIONAL_LIBS))'
TOP_REPORTS := $(BUILD)/top/reports/asap7/dprx/base
TOP_STAGE_TCL := flow/common/load.tcl flow/lane/reports.tcl flow/top/reports.tcl
include flow/top/eco_margins.mk

.PHONY: cts-top grt-top route-top finish-top gds-top final-top eco-top whatif-top

cts-top: $(TOP_RESULTS)/4_cts.odb

grt-top: $(TOP_RESULTS)/5_1_grt.odb

route-top: $(TOP_RESULTS)/5_2_route.odb

finish-top: $(TOP_RESULTS)/6_final.odb

gds-top: $(TOP_FINAL_RESULTS)/6_final.gds

final-top: $(BUILD)/top/final.odb $(BUILD)/top/final.gds

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call stamp,flow/top/cts.tcl $(TOP_STAGE_TCL) $(TOP_SDC))
	$(TOP_BACKEND_RUN) RUN_SCRIPT=flow/top/cts.tcl RUN_LOG_NAME_STEM=4_cts

$(TOP_RESULTS)/5_0_grt_routed.odb: $(TOP_RESULTS)/4_cts.odb $(call stamp,flow/top/global_route.tcl $(TOP_STAGE_TCL))
	$(TOP_BACKEND_RUN) RUN_SCRIPT=flow/top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# The global route's repairs, two rounds, each in a session of its own.
$(TOP_RESULTS)/5_0_grt_repair1.odb: $(TOP_RESULTS)/5_0_grt_routed.odb $(call stamp,flow/top/grt_repair.tcl $(TOP_STAGE_TCL))
	DPRX_GRT_ROUND=1 $(TOP_BACKEND_RUN) RUN_SCRIPT=flow/top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair1

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/5_0_grt_repair1.odb $(call stamp,flow/top/grt_repair.tcl $(TOP_STAGE_TCL))
	DPRX_GRT_ROUND=2 $(TOP_BACKEND_RUN) RUN_SCRIPT=flow/top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair2

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(call stamp,flow/top/detail_route.tcl $(TOP_STAGE_TCL))
	$(TOP_BACKEND_RUN) NUM_CORES=$(TOP_ROUTE_THREADS) RUN_SCRIPT=flow/top/detail_route.tcl \
	  RUN_LOG_NAME_STEM=5_2_route

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_2_route.odb $(call stamp,flow/top/finish.tcl $(TOP_STAGE_TCL))
	$(TOP_BACKEND_RUN) RUN_SCRIPT=flow/top/finish.tcl RUN_LOG_NAME_STEM=6_finish

# repair of the routed top
# The detailed route leaves setup endpoints at SS that the global route's repairs did not see: the
# route ended at -26.4 ps on 10 endpoints where the repaired global route stood at +3.7 ps (run 018).
# The ECO stage repairs them on the routed database, on the installed kit, with no banned cell,
# from its own extraction, slew first, and its database is the top's final one: sign-off, the hand-off views,
# the what-if and the kit update's ECO all start from it. Its route takes the route stage's thread
# count and runs up to 64 passes, as the partition's ECO: with the slew repair's 14 buffers it stood
# at 13 violations after nine passes (run 018).
TOP_FINAL_RESULTS := $(BUILD)/top/results/asap7/dprx/repair
TOP_FINAL_REPORTS := $(BUILD)/top/reports/asap7/dprx/repair
TOP_FINAL_RUN = $(TOP_BACKEND_RUN) FLOW_VARIANT=repair

$(TOP_FINAL_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.odb \
    $(call stamp,flow/common/eco.tcl flow/top/eco_margins.mk $(TOP_STAGE_TCL) $(TOP_SDC))
	DPRX_ECO_SETUP_MARGIN=$(TOP_REPAIR_SETUP_MARGIN) DPRX_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) DPRX_LEVEL=top \
	  DPRX_ECO_REPAIR_DESIGN=1 DPRX_ECO_START=$(abspath $(TOP_RESULTS))/6_final.odb \
	  DPRX_ECO_ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
	  $(TOP_FINAL_RUN) RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco

# The partition's GDS comes from the views that the top was built on.
$(TOP_FINAL_RESULTS)/6_final.gds: $(TOP_FINAL_RESULTS)/6_final.odb
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) LANE_VIEWS=$(abspath $(TOP_LANE_VIEWS)) FLOW_VARIANT=repair do-gds

$(BUILD)/top/final.odb: $(TOP_FINAL_RESULTS)/6_final.odb
	cp $< $@

$(BUILD)/top/final.gds: $(TOP_FINAL_RESULTS)/6_final.gds
	cp $< $@

# ECO of the routed top
# The top's ECO reads the ECO'd partition's hand-off views, and its GDS merges the ECO'd
# partition. Its start is the repaired top built on the routed partition (LANE_VIEW_SOURCE =
# routed).
# Its route takes the route stage's thread count and up to 64 passes. flow/top/eco_kit_update.tcl runs
# eco.tcl and upsizes the drivers of pins that its design repair leaves over the slew limit.
TOP_ECO_RESULTS := $(BUILD)/top/results/asap7/dprx/$(ECO_VARIANT)

eco-top: $(BUILD)/top/$(ECO_VARIANT).odb $(BUILD)/top/$(ECO_VARIANT).gds

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_FINAL_RESULTS)/6_final.odb $(ECO_PLATFORM).done $(LANE_ECO_HANDOFF_VIEWS) \
    $(call stamp,flow/common/eco.tcl flow/top/eco_kit_update.tcl flow/top/eco_margins.mk $(TOP_STAGE_TCL) $(TOP_SDC))
	$(ECO_ENV) DPRX_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  $(call eco_spef_env,$(BUILD)/signoff/dprx/parasitics) DPRX_LEVEL=top DPRX_ECO_REPAIR_DESIGN=1 \
	  DPRX_ECO_START=$(abspath $(TOP_FINAL_RESULTS))/6_final.odb \
	  DPRX_ECO_ROUTE_THREADS=$(TOP_ROUTE_THREADS) \
	  $(TOP_BACKEND_RUN) LANE_VIEWS=$(abspath $(LANE_ECO_HANDOFF)) $(ECO_FLOW_ARGS) \
	  RUN_SCRIPT=flow/top/eco_kit_update.tcl RUN_LOG_NAME_STEM=6_eco

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) LANE_VIEWS=$(abspath $(LANE_ECO_HANDOFF)) $(ECO_FLOW_ARGS) do-gds

$(BUILD)/top/$(ECO_VARIANT).odb: $(TOP_ECO_RESULTS)/6_final.odb
	$(call copy_if_changed,$<,$@)

$(BUILD)/top/$(ECO_VARIANT).gds: $(TOP_ECO_RESULTS)/6_final.gds
	$(call copy_if_changed,$<,$@)

# timing under the kit update's wire capacitance
whatif-top: $(TOP_FINAL_REPORTS)/6_whatif_kit_update.rpt

$(TOP_FINAL_REPORTS)/6_whatif_kit_update.rpt: $(TOP_FINAL_RESULTS)/6_final.odb $(UPDATE_PLATFORM_DIR).done \
    $(call stamp,flow/top/whatif_kit_update.tcl $(TOP_STAGE_TCL))
	DPRX_UPDATE_RCX_RULES=$(abspath $(UPDATE_PLATFORM_DIR))/rcx_patterns.rules \
	  $(TOP_FINAL_RUN) RUN_SCRIPT=flow/top/whatif_kit_update.tcl RUN_LOG_NAME_STEM=6_whatif_kit_update
