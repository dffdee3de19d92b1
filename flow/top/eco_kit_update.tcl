# The top's ECO under the kit update: flow/common/eco.tcl, with its design repair (slew and
# capacitance) on placement parasitics.
# eco.tcl reads the start's SPEF for timing, but the resizer's repair_design works on its own
# parasitics estimate, and with none made it falls back to wire-load models (EST-0027). In run 021
# it so missed the 216 um wire from scan_in[29]'s input buffer on the west edge to u_lane2, which
# sign-off read at 324 ps of slew at SS against 320. Here each repair_design call estimates the
# parasitics from the placement first and reads the start's SPEF again after it, so that the setup
# and hold repairs that follow time the design as eco.tcl does.
rename repair_design dprx_repair_design_wire_load
proc repair_design {args} {
  estimate_parasitics -placement
  dprx_repair_design_wire_load {*}$args
  if {[env_var_exists_and_non_empty DPRX_ECO_SPEF_SLOW]} {
    read_corner_spefs $::env(DPRX_ECO_SPEF_SLOW) $::env(DPRX_ECO_SPEF_FAST)
  } else {
    read_corner_spefs $::env(RESULTS_DIR)/6_eco_start.spef $::env(RESULTS_DIR)/6_eco_start.spef
  }
}
source flow/common/eco.tcl
