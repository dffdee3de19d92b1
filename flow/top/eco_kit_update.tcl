# The top's ECO under the kit update: flow/common/eco.tcl, with one more step after its design repair.
# eco.tcl times the start by its extracted SPEF, but the resizer's repair_design works on its own
# parasitics estimate, and with none made it falls back to wire-load models (EST-0027). In run 021 it
# so missed the 216 um wire from scan_in[29]'s input buffer on the west edge to u_lane2, which
# sign-off read at 324 ps of slew at SS against 320 ps. After each repair_design call, the driver of
# every pin still over its slew limit by the SPEF gets a faster threshold flavour of the same size
# (L, then R, then SL), and a larger size only when none is left, until no pin is over. A flavour
# keeps the footprint, so the cell stays where it is: in run 023 the larger buffer did not fit at its
# place, legalization moved it a row down, and the frozen placement check failed.
proc dprx_slew_violator_drivers {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/([^/\s]+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name term_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { continue }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    foreach it [[$iterm getNet] getITerms] {
      if {[$it isOutputSignal] && [lsearch -exact $drivers [$it getInst]] < 0} {
        lappend drivers [$it getInst]
      }
    }
  }
  return $drivers
}

proc dprx_stronger_master {master} {
  set db [ord::get_db]
  if {![regexp {^(.*x)(\d+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> stem size fast flavour]} {
    return ""
  }
  set flavours {L R SL}
  foreach next [lrange $flavours [expr {[lsearch -exact $flavours $flavour] + 1}] end] {
    set candidate [$db findMaster "${stem}${size}${fast}_ASAP7_75t_${next}"]
    if {$candidate ne "NULL"} { return $candidate }
  }
  foreach candidate {2 3 4 5 6 8 10 12 16} {
    if {$candidate <= $size} { continue }
    foreach f [list "" f] {
      set new [$db findMaster "${stem}${candidate}${f}_ASAP7_75t_${flavour}"]
      if {$new ne "NULL"} { return $new }
    }
  }
  return ""
}

proc dprx_upsize_slew_violators {} {
  set changed {}
  for {set round 0} {$round < 6} {incr round} {
    set swapped 0
    foreach driver [dprx_slew_violator_drivers] {
      set master [[$driver getMaster] getName]
      set stronger [dprx_stronger_master $master]
      if {$stronger eq ""} { continue }
      utl::info FLW 990 "slew at the load of [$driver getName]: $master -> [$stronger getName]"
      $driver swapMaster $stronger
      if {[lsearch -exact $changed [$driver getName]] < 0} { lappend changed [$driver getName] }
      incr swapped
    }
    if {$swapped == 0} { break }
  }
  return [llength $changed]
}

rename repair_design dprx_repair_design_wire_load
proc repair_design {args} {
  dprx_repair_design_wire_load {*}$args
  utl::info FLW 991 "[dprx_upsize_slew_violators] drivers made stronger for slew by the SPEF"
}
source flow/common/eco.tcl
