source $::env(SCRIPTS_DIR)/util.tcl
source flow/$::env(DPRX_LEVEL)/reports.tcl
set ::clock_tree_built 1

# start database
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DPRX_ECO_START)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]

# partition abstract
# The top's start database holds the abstract of the partition that it was built on, and the
# ECO'd partition's wires differ from it on M6. The top's ECO reads the ECO'd partition's LEF in
# a library of its own, moves the four instances onto it and drops the start's abstract, so that
# its route and its database see the partition as it now is.
if {$::env(DPRX_LEVEL) eq "top"} {
  set start_master [$db findMaster dprx_lane]
  set start_library [$start_master getLib]
  # The library takes the file's name, and a start that was itself an ECO's already holds one.
  set library dprx_lane_eco
  for {set copy 2} {[$db findLib $library] ne "NULL"} {incr copy} {
    set library dprx_lane_eco$copy
  }
  set lef $::env(OBJECTS_DIR)/$library.lef
  file copy -force $::env(LANE_VIEWS)/dprx_lane.lef $lef
  read_lef -library $lef
  set eco_master [[$db findLib $library] findMaster dprx_lane]
  if {$eco_master eq "NULL"} {
    utl::error FLW 968 "$lef holds no dprx_lane"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $start_master} {
      if {![$inst swapMaster $eco_master]} {
        utl::error FLW 969 "[$inst getName] cannot take the ECO'd partition's abstract"
      }
      incr swapped
    }
  }
  if {!$swapped} {
    utl::error FLW 985 "no instance of dprx_lane in $::env(DPRX_ECO_START)"
  }
  odb::dbLib_destroy $start_library
  utl::info FLW 967 "$swapped partitions moved to the abstract in $::env(LANE_VIEWS)/dprx_lane.lef\
 ([llength [$eco_master getObstructions]] obstructions)"
}

# banned masters
set banned {}
if {[env_var_exists_and_non_empty DPRX_ECO_BANNED]} {
  set stream [open $::env(DPRX_ECO_BANNED)]
  foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match #* $name]} {
      lappend banned $name
    }
  }
  close $stream
  if {![llength $banned]} {
    utl::error FLW 970 "$::env(DPRX_ECO_BANNED) lists no cell"
  }
  set loaded [get_lib_cells -quiet $banned]
  if {[llength $loaded]} {
    set_dont_use $loaded
  }
}

proc is_banned {master} {
  expr {[lsearch -exact $::banned $master] >= 0}
}

# parasitics
# Sign-off's SPEF is read for each corner when it is given. Otherwise the start is extracted with
# the platform's rules, which is how the kit update's capacitance enters. That extraction runs in a
# session of its own, because extract_parasitics drops the router's patches from the database, and
# the router then found over 100,000 violations in the ECO.
proc read_corner_spefs {slow fast} {
  read_spef -corner slow $slow
  read_spef -corner fast $fast
}

proc extract_to {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

if {[env_var_exists_and_non_empty DPRX_ECO_SPEF_SLOW]} {
  read_corner_spefs $::env(DPRX_ECO_SPEF_SLOW) $::env(DPRX_ECO_SPEF_FAST)
} else {
  set spef $::env(RESULTS_DIR)/6_eco_start.spef
  set script $::env(OBJECTS_DIR)/6_eco_start_extract.tcl
  set stream [open $script w]
  puts $stream "read_db $::env(DPRX_ECO_START)"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $spef"
  close $stream
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $script >@ stdout 2>@ stderr
  read_corner_spefs $spef $spef
}
report_stage 6_eco_start
set before {}
foreach scene {slow fast} {
  foreach side {max min} {
    dict set before $scene $side [scene_slack $scene $side]
  }
}

# start state
# Masters, places and each net's pins, to find what the ECO touched.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# The incremental global route takes the level's layers, as the flow's global route did.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental

# banned cells
# Flops and latches take the LVT twin of the same drive and clock gates the next drive up. AOI
# and OAI cells of more than four inputs are rebuilt from allowed cells of the same Vt, the first
# of which keeps the instance's name. A recipe lists cells with their pins, each tied to a pin
# of the banned cell or to a new net n1 or n2.
set recipes {
  AOI221 {{AO221x1 {A1 A1 A2 A2 B1 B1 B2 B2 C C Y n1}} {INVx2 {A n1 Y Y}}}
  AOI222 {{AO222x2 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2 Y n1}} {INVx2 {A n1 Y Y}}}
  AOI311 {{AOI211x1 {A1 n1 A2 A3 B B C C Y Y}} {AND2x2 {A A1 B A2 Y n1}}}
  AOI321 {{NOR2x1 {A n1 B C Y Y}} {AO32x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 Y n1}}}
  AOI322 {{AO322x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 C1 C1 C2 C2 Y n1}} {INVx2 {A n1 Y Y}}}
  AOI32 {{AO32x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 Y n1}} {INVx2 {A n1 Y Y}}}
  AOI33 {{AO33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 Y n1}} {INVx2 {A n1 Y Y}}}
  AOI331 {{AO331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1 Y n1}} {INVx2 {A n1 Y Y}}}
  AOI332 {{AO332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y n1}} {INVx2 {A n1 Y Y}}}
  AOI333 {{AO333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3 Y n1}} {INVx2 {A n1 Y Y}}}
  OAI221 {{OA221x2 {A1 A1 A2 A2 B1 B1 B2 B2 C C Y n1}} {INVx2 {A n1 Y Y}}}
  OAI222 {{OA222x2 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2 Y n1}} {INVx2 {A n1 Y Y}}}
  OAI311 {{NAND2x1 {A n1 B C1 Y Y}} {OA31x2 {A1 A1 A2 A2 A3 A3 B1 B1 Y n1}}}
  OAI321 {{NAND3x1 {A n1 B n2 C C Y Y}} {OR3x1 {A A1 B A2 C A3 Y n1}} {OR2x2 {A B1 B B2 Y n2}}}
  OAI322 {{NAND2x1 {A n1 B n2 Y Y}} {OR3x1 {A A1 B A2 C A3 Y n1}} {OA22x2 {A1 B1 A2 B2 B1 C1 B2 C2 Y n2}}}
  OAI32 {{NAND2x1 {A n1 B n2 Y Y}} {OR3x1 {A A1 B A2 C A3 Y n1}} {OR2x2 {A B1 B B2 Y n2}}}
  OAI33 {{OA33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 Y n1}} {INVx2 {A n1 Y Y}}}
  OAI331 {{OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 Y n1}} {INVx2 {A n1 Y Y}}}
  OAI332 {{OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y n1}} {INVx2 {A n1 Y Y}}}
  OAI333 {{OA333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3 Y n1}} {INVx2 {A n1 Y Y}}}
  A2O1A1O1I {{AOI21x1 {A1 n1 A2 C B D Y Y}} {AO21x1 {A1 A1 A2 A2 B B Y n1}}}
}

proc allowed_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL" || [is_banned $name] || ![llength [get_lib_cells -quiet $name]]} {
    return NULL
  }
  return $master
}

proc swap_to {inst names} {
  foreach name $names {
    set master [allowed_master $name]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      return $name
    }
  }
  utl::error FLW 971 "no allowed master among $names for [$inst getName]"
}

proc rebuild {inst recipe vt} {
  set name [$inst getName]
  set location [$inst getLocation]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set index 0
  foreach internal {n1 n2} {
    dict set nets $internal [odb::dbNet_create $::block ${name}_eco_$internal]
  }
  foreach step $recipe {
    lassign $step cell pins
    set master [allowed_master ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      utl::error FLW 972 "${cell}_ASAP7_75t_$vt is not an allowed cell"
    }
    set cell_name [expr {$index ? "${name}_eco_$index" : $name}]
    set new [odb::dbInst_create $::block $master $cell_name]
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    foreach {pin source} $pins {
      if {[dict exists $nets $source]} {
        [$new findITerm $pin] connect [dict get $nets $source]
      }
    }
    incr index
  }
  foreach internal {n1 n2} {
    set net [dict get $nets $internal]
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

set replaced {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_banned $master]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|R|SL|SRAM)$} $master -> base vt]} {
    utl::error FLW 973 "banned master $master of [$inst getName] has no Vt suffix"
  }
  if {[regexp {^ICGx(\d.*)$} $base -> drive]} {
    set size [expr {$drive eq "1" ? "2" : $drive}]
    set new [swap_to $inst [list ICGx${size}_ASAP7_75t_L ICGx${size}_ASAP7_75t_R ICGx${size}_ASAP7_75t_$vt]]
  } elseif {[regexp {^((?:AOI|OAI)\d+|A2O1A1O1I)(x|$)} $base -> function] && [dict exists $recipes $function]} {
    # before the SLVT rule: an SLVT AOI221x1 of the top has no allowed twin of another Vt
    rebuild $inst [dict get $recipes $function] $vt
    set new [lmap step [dict get $recipes $function] { lindex $step 0 }]
  } elseif {$vt eq "SL"} {
    set new [swap_to $inst [list ${base}_ASAP7_75t_L ${base}_ASAP7_75t_R]]
  } else {
    utl::error FLW 974 "no replacement is known for banned $master"
  }
  dict lappend replaced "$master -> $new" $name
}
dict for {change names} $replaced {
  utl::info FLW 975 "replaced [llength $names] $change"
}

# timing repair
# Setup first, so that hold buffers are not undone by resizing on the same paths.
set setup_margin [expr {[env_var_exists_and_non_empty DPRX_ECO_SETUP_MARGIN] ? $::env(DPRX_ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[env_var_exists_and_non_empty DPRX_ECO_HOLD_MARGIN] ? $::env(DPRX_ECO_HOLD_MARGIN) : 0}]
# At the top, slew and capacitance are repaired first on the extracted route
# (DPRX_ECO_REPAIR_DESIGN): the unpacker's write data run to all four banks, and once routed some
# of them left the slew limit, 12 pins over 320 ps at SS and the worst at 403 ps (run 018).
if {[env_var_exists_and_non_empty DPRX_ECO_REPAIR_DESIGN]} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# placement
# Only new and resized cells may move: every other placed cell is locked for the legalizer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} {
    continue
  }
  if {[lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# touched nets
# A net is rerouted when its pins changed or one of its cells moved.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getName]
      if {![dict exists $start_cells $cell]
          || [lindex [dict get $start_cells $cell] 1] ne [$inst getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $touched
utl::info FLW 976 "[llength $touched] nets to reroute"
global_route -end_incremental

# detailed routing
# Every signal wire is destroyed and the router starts again from the guides, which the
# incremental route kept for the untouched nets. With the other wires left in place, the
# router stalled near 1,300 violations, mostly M1 and M2 spacing that it never cleared, and
# lost access to pins of untouched flops (DRT-1231).
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend signal_nets $net
  }
}
destroy_wires $signal_nets
utl::info FLW 982 "[llength $signal_nets] signal nets routed again from their guides"

# DRT-1231 (a pin without an access point) can still stop the router. The wires of the nets
# that it names are destroyed and the route is run again. The error itself carries only the
# message number, so the pins are read from the router's output.
# The top's route runs at its route stage's pass limit and thread count (DPRX_ECO_ROUTE_PASSES,
# DPRX_ECO_ROUTE_THREADS); the partition's at 64 passes and the stage's threads.
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
set route_passes [expr {[env_var_exists_and_non_empty DPRX_ECO_ROUTE_PASSES] ? $::env(DPRX_ECO_ROUTE_PASSES) : 64}]
if {[env_var_exists_and_non_empty DPRX_ECO_ROUTE_THREADS]} {
  set_thread_count $::env(DPRX_ECO_ROUTE_THREADS)
}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $route_passes \
    -drc_report_iter_step 5 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    utl::error FLW 977 "detailed routing failed: $message"
  }
  set named {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend named [$iterm getNet]
    }
  }
  if {![llength $named]} {
    utl::error FLW 978 "DRT-1231 names no pin on a net: $message"
  }
  utl::warn FLW 979 "destroying the wires of [llength $named] nets after DRT-1231 and routing again"
  destroy_wires $named
}
if {![design_is_routed -verbose]} {
  utl::error FLW 980 "nets are left unrouted after the ECO"
}
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}

# fill, as the finish stage
set fillers [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
check_placement -verbose
global_connect

# results
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/6_final.sdc

extract_to $::env(RESULTS_DIR)/6_final.spef
read_corner_spefs $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final.spef
report_stage 6_eco

set left 0
foreach inst [$block getInsts] {
  if {[is_banned [[$inst getMaster] getName]]} {
    incr left
  }
}
set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
puts $report [format "%-6s %-5s %14s %14s" corner check "start WNS (ps)" "ECO WNS (ps)"]
foreach scene {slow fast} {
  foreach {side check} {max setup min hold} {
    set old [lindex [dict get $before $scene $side] 0]
    set new [lindex [scene_slack $scene $side] 0]
    puts $report [format "%-6s %-5s %14.1f %14.1f" $scene $check $old $new]
  }
}
puts $report "margins: setup $setup_margin ps, hold $hold_margin ps"
puts $report "banned cells replaced: [llength [concat {*}[dict values $replaced]]], left: $left"
puts $report "nets rerouted: [llength $touched], routing violations: $violations"
close $report
puts [exec cat $::env(REPORTS_DIR)/6_eco.rpt]
if {$violations || $left} {
  utl::error FLW 981 "the ECO leaves $violations routing violations and $left banned cells"
}
