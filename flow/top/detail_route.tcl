source flow/common/load.tcl
set ::clock_tree_built 1
load_stage 5_1_grt.odb

set_routing_layers -signal M2-M7 -clock M4-M7

# The clock nets come without non-default rules from the global route, which takes them off so
# that the crowded band routes the clock leaves directly (run 014).

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

# antennas
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_antennas.log]} {
  repair_antennas -iterations 5
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_antennas.log
}

if {![design_is_routed -verbose]} {
  utl::error FLW 955 "nets are left unrouted after detailed routing"
}
report_design_area
save_stage 5_2_route
