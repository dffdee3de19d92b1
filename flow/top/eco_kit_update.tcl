# The top's ECO under the kit update: flow/common/eco.tcl, with one more step after its design repair.
# eco.tcl times the start by its extracted SPEF, but the resizer's repair_design works on its own
# parasitics estimate, and with none made it falls back to wire-load models (EST-0027). In run 021 it
# so missed the 216 um wire from scan_in[29]'s input buffer on the west edge to u_lane2, which
# sign-off read at 324 ps of slew at SS against 320 ps. After each repair_design call, the driver of
# every pin still over its slew limit by the SPEF is given the next drive strength of its kind; the
# ECO's legalization and route then treat it as a resized cell.
proc dprx_upsize_slew_violators {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set done {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/([^/\s]+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name term_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { continue }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set driver ""
    foreach it [[$iterm getNet] getITerms] {
      if {[$it isOutputSignal]} { set driver [$it getInst] }
    }
    if {$driver eq "" || [lsearch -exact $done [$driver getName]] >= 0} { continue }
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> stem size fast suffix]} { continue }
    set bigger ""
    foreach candidate {2 3 4 5 6 8 10 12 16} {
      if {$candidate <= $size} { continue }
      foreach f [list "" f] {
        set name "${stem}${candidate}${f}${suffix}"
        set new [$db findMaster $name]
        if {$new ne "NULL" && $bigger eq ""} { set bigger $new }
      }
      if {$bigger ne ""} { break }
    }
    if {$bigger eq ""} { continue }
    utl::info FLW 990 "slew at $inst_name/$term_name: [$driver getName] $master -> [$bigger getName]"
    $driver swapMaster $bigger
    lappend done [$driver getName]
  }
  return [llength $done]
}

rename repair_design dprx_repair_design_wire_load
proc repair_design {args} {
  dprx_repair_design_wire_load {*}$args
  utl::info FLW 991 "[dprx_upsize_slew_violators] drivers upsized for slew by the SPEF"
}
source flow/common/eco.tcl
