# Repair on the global route, one round a session (DPRX_GRT_ROUND 1 or 2).
source flow/common/load.tcl
source flow/top/reports.tcl
set ::clock_tree_built 1
set round $::env(DPRX_GRT_ROUND)
load_stage [dict get {1 5_0_grt_routed.odb 2 5_0_grt_repair1.odb} $round]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
set congestion $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
estimate_parasitics -global_routing

# The strip's buffers between the south pins and the partitions' south pins stay as they are:
# the strip is 1.6 um high and packed, and once the repair resized them the legalizer could not
# place them within 10 um (DPL-0036, run 012). Repair buffers that the first round put in the
# strip stay free, or the second round's repair stops on them (RSZ-3006, run 014).
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "dprx_lane"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getBBox] yMin] == [$box yMin]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[[$other getInst] getMaster] ne $master} {
          lappend held [[$other getInst] getName]
        }
      }
    }
  }
}
set held [lsort -unique $held]
foreach name $held {
  set_dont_touch $name
}

# The first round repairs slew, setup and then hold, which keeps 20 ps over the bar, since the
# global route's parasitics read short of extraction's. Its hold buffers and the legalizer
# lengthen some nets, and the first round ended 143 ps short at SS (run 014), so the second
# round repairs slew and setup again on the new route.
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -max_iterations 300 -skip_last_gasp -verbose
if {$round == 1} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin 20 -setup_margin 0 -max_iterations 300 -verbose
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
detailed_placement -max_displacement {40 10}
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion -verbose
foreach name $held {
  unset_dont_touch $name
}
estimate_parasitics -global_routing

if {$round == 1} {
  report_stage 5_1_grt_repair1
  save_stage 5_0_grt_repair1
  exit
}

# antennas
# The kit's technology LEF carries no antenna rules, so the check finds nothing on ASAP7.
# Repair runs only where it does find a violation.
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log]} {
  repair_antennas -iterations 5
  check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log
}

report_stage 5_1_grt
write_guides $::env(RESULTS_DIR)/route.guide
save_stage 5_1_grt
