source flow/common/load.tcl
source flow/top/reports.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# layers
# Signals route on M2 to M7 and the clock on M4 to M7. Over the partitions the top has only
# M6 and M7, since the abstracts hold M1 to M4 and the floorplan reserves M5. With the banks
# in their columns, the flat derating of 0.25 overflowed by 2,906 at the columns in a trial on
# the tree's database, and 0.15 by 1,729, so the derating is 0.15.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
set congestion $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
file delete -force $congestion

# clock nets
# Routed by congestion alone, the band's clock leaves of 30 to 70 um were taken 300 to 500 um
# round the bank columns and over the partitions, and the top's registers arrived between 215 and
# 810 ps at SS (run 012). The router now weighs each net's resistance and gives the 30% of nets
# with the least slack their way first, and the tree's clock nets route without their double
# spacing, which the crowded band could not give them: the clock's longest detour fell to 114 um
# and the registers arrive between 166 and 420 ps, as at the tree (run 014).
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

pin_access
global_route -congestion_iterations 60 -congestion_report_file $congestion -verbose \
  -resistance_aware -critical_nets_percentage 30
estimate_parasitics -global_routing
report_stage 5_1_grt_initial
save_stage 5_0_grt_routed

# The repairs run in sessions of their own (grt_repair.tcl). Run in this session after the
# global route, the first round's incremental route took the clock round the columns again
# (registers up to 613 ps at SS), and the second stopped on an edge usage of 65,535 (GRT-0228),
# while the same rounds from the saved route, each in a new session, ended at -6.6 ps (run 014).
