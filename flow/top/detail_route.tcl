source flow/common/load.tcl
set ::clock_tree_built 1
load_stage 5_1_grt.odb

set_routing_layers -signal M2-M7 -clock M4-M7

# The clock nets come without non-default rules from the global route, which takes them off so
# that the crowded band routes the clock leaves directly (run 014).

# The route stops at iteration 8, its ninth pass. With the bank blocks held at 45% the route
# fell to 805 violations in four passes and then by about 2% a pass, at 4 to 10 minutes each,
# to 537 after nine and 535 after eleven, every one of them over the third bank column in the
# band (run 017); earlier builds stalled at 1,090 (run 015) and 2,566 (run 016). A route that
# has not converged by then does not converge, and the stage ends there so that the later
# stages and sign-off report what is left.
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 8 -drc_report_iter_step 1 -verbose 1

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
