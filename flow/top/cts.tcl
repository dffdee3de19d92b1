source flow/common/load.tcl
source flow/top/reports.tcl
load_stage 3_place.odb
source flow/common/outline.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Clock wires on M5, as in the partition.
set_wire_rc -clock -layer M5

# banks and partitions off the tree
# The builder would hang the pixel FIFO banks and the partitions on one macro tree, far from
# the top's registers. The register tree is built alone, the partitions get a tree of their own
# beside the bank columns, and the banks join the register tree's nearest leaf.
set bank_pins {}
set lane_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    foreach pin {wclk rclk} {
      set iterm [$inst findITerm $pin]
      lappend bank_pins $iterm
      $iterm disconnect
    }
  } elseif {$master eq "dprx_lane"} {
    set iterm [$inst findITerm core_clk]
    lappend lane_pins [list [$inst getName] $iterm]
    $iterm disconnect
  }
}
set lane_pins [lsort -dictionary -index 0 $lane_pins]

# register tree
# Leaf clusters are kept to 20 um in the 12 um band, and long clock nets are buffered again
# after the build.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_max_diameter 20 -repair_clock_nets

# clock nets by band segment
# The builder clusters sinks without regard to the bank columns, and one leaf reached from x 160
# to 297 um. Across a column a clock net finds only M6, which the data crossings fill, and the
# global route took such nets around the column's foot, 10 times their length. Each clock net
# whose loads are registers or clock gates in more than one band segment keeps the loads of its driver's segment,
# and a copy of its driver (buffer or clock gate) in each other segment takes the loads there. The
# copies hang on the level above, whose few nets cross the columns. Split down to the root, the
# tree's top net ran 300 um along the band, and the buffer that repair_design put into it after
# the balance cost 111 ps of setup.
proc band_segment {x} {
  global top_margin_x lane_width channel_width
  set column [expr {int(floor(([ord::dbu_to_microns $x] - $top_margin_x - $lane_width) / \
    ($lane_width + $channel_width))) + 1}]
  return [expr {max(0, min(4, $column))}]
}
proc split_by_segment {net} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set box [$iterm getBBox]
      dict lappend loads [band_segment [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm
    }
  }
  if {$driver eq "" || [dict size $loads] < 2} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]]} {
      foreach pin [$load getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          return 0
        }
      }
    }
  }
  set master [$driver getMaster]
  if {![regexp {^(BUF|INV|ICG|CKINV)} [$master getName]]} {
    return 0
  }
  set box [$driver getBBox]
  set home [band_segment [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {![dict exists $loads $home]} {
    set most 0
    dict for {segment iterms} $loads {
      if {[llength $iterms] > $most} {
        set most [llength $iterms]
        set home $segment
      }
    }
  }
  set copies 0
  dict for {segment iterms} $loads {
    if {$segment == $home} {
      continue
    }
    set name "[$driver getName]_segment$segment"
    set copy [odb::dbInst_create $block $master $name]
    set output ""
    foreach pin [$driver getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getMTerm]
      } elseif {[$pin getNet] ne "NULL" && ![$pin isSpecial]} {
        [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_segment$segment"]
    $copy_net setSigType CLOCK
    [$copy findITerm [$output getName]] connect $copy_net
    set x 0
    set y 0
    foreach iterm $iterms {
      set pin_box [$iterm getBBox]
      set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  return $copies
}
set copies 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr copies [split_by_segment $net]
  }
}
utl::info FLW 966 "$copies clock drivers copied into other band segments"

# root and trunk
# core_clk enters just west of the east bank column. A root buffer beside the pin drives the
# register tree and the partitions' tree over nets of double width and spacing.
proc port_load {block} {
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    return [$iterm getInst]
  }
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}
set pin_box [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_x [ord::dbu_to_microns [[lindex [$pin_box getBoxes] 0] xMin]]
set band_top [ord::dbu_to_microns [$core yMax]]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net core_clk -location [list [expr {$pin_x - 3.0}] [expr {$band_top - 2.0}]] \
  -buffer_name clk_root -net_name core_clk_trunk
set root [port_load $block]
set trunk [output_net $root]
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *2}
assign_ndr -ndr clock_trunk -net [$trunk getName]

# partitions' tree
# Each midpoint between two partition pins falls on a bank column, so a branch buffer stands
# in the band just beside the column. The arms left unequal by that are matched by the trims
# below. Lanes 0 and 1 hang on the west branch and lanes 2 and 3 on the east one.
proc add_clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net $name
  return $net
}
set centres {}
foreach entry $lane_pins {
  set box [[lindex $entry 1] getBBox]
  lappend centres [ord::dbu_to_microns [$box xCenter]]
}
set lane_top [ord::dbu_to_microns [[[lindex $lane_pins 0 1] getBBox] yMax]]
set branch_y [expr {$lane_top + 0.6}]
set side [expr {$channel_width / 2.0 + 1.0}]
# The nets' names differ from the buffers', since a netlist can't give a net and an instance
# one name (run 014: Yosys refused the final netlist on clk_lanes_east).
set lanes_net [new_clock_net clk_lanes_net]
set west_net [new_clock_net clk_lanes_west_net]
set east_net [new_clock_net clk_lanes_east_net]
set middle [expr {([lindex $centres 1] + [lindex $centres 2]) / 2.0}]
add_clock_buffer clk_lanes_centre BUFx24_ASAP7_75t_L [expr {$middle + $side}] $branch_y $trunk $lanes_net
add_clock_buffer clk_lanes_west BUFx16f_ASAP7_75t_L \
  [expr {([lindex $centres 0] + [lindex $centres 1]) / 2.0 + $side}] $branch_y $lanes_net $west_net
add_clock_buffer clk_lanes_east BUFx16f_ASAP7_75t_L \
  [expr {([lindex $centres 2] + [lindex $centres 3]) / 2.0 - $side}] $branch_y $lanes_net $east_net
foreach entry $lane_pins net [list $west_net $west_net $east_net $east_net] {
  [lindex $entry 1] connect $net
}

# The band's rows and the strip's are neighbours in the row list, so a legalizer left free moved
# about 130 band cells 90 um down into the strip once the tree's buffers filled the band. Every
# legalization at the top is held to 10 um vertically.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {40 10}
$root setPlacementStatus FIRM
foreach name {clk_lanes_centre clk_lanes_west clk_lanes_east} {
  [$block findInst $name] setPlacementStatus FIRM
}
utl::info FLW 960 [format "clock root %s, trunk %s" [$root getName] [$trunk getName]]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage 4_1_cts_tree

# balance
# Every flop of a partition sits a further tree behind its pin. First each register leaf that
# arrives early is delayed, gated or not, then each partition pin is brought to the latest of
# the four, and last the side that is early, the register tree or the partitions' tree, gets
# buffers at its root, until the top's registers arrive with the partitions' flops.
set lane_insertion 0.0
if {[info exists ::env(DPRX_LANE_INSERTION_FILE)] && [file exists $::env(DPRX_LANE_INSERTION_FILE)]} {
  set stream [open $::env(DPRX_LANE_INSERTION_FILE)]
  set lane_insertion [string trim [read $stream]]
  close $stream
}

proc top_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ne "dprx_lane" && ![string match ICG* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc top_sink_mean {} {
  set arrivals [lmap pin [top_register_pins] { get_property $pin arrival_max_rise }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set trim 0
proc delay_ahead {name} {
  global trim
  incr trim
  set pin [get_pins $name]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name clktrim_$trim -net_name clktrim_net_$trim
}

proc late {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean_late_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Each buffer's delay is measured after it goes in, and a side takes another while it is
# still early by more than half of that.
proc balance {early_pins reference_script label step} {
  for {set round 1} {$round <= 30} {incr round} {
    set gap [uplevel #0 $reference_script]
    utl::info FLW 961 [format "%s round %d: %.1f ps early" $label $round $gap]
    if {$gap < 0.5 * $step} {
      return
    }
    set before [late [lindex $early_pins 0]]
    foreach pin $early_pins {
      delay_ahead $pin
    }
    estimate_parasitics -placement
    set step [expr {max(5.0, [late [lindex $early_pins 0]] - $before)}]
  }
}

# register groups
# A group is the registers under one clock gate, or under one leaf buffer with no gate above it.
# A group whose registers arrive on average more than three quarters of a buffer delay ahead of
# the 90th percentile of the top's registers gets a buffer ahead of the gate's clock pin or the
# leaf's input, for up to three rounds. Gated groups are delayed as a whole, since leaves under
# one gate delayed apart spread again once legalized.
proc gate_above {cell} {
  while {1} {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/A]] \
      -filter "direction == output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
  }
}
set groups {}
foreach pin [top_register_pins] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set gate [gate_above $driver]
  if {$gate ne ""} {
    dict lappend groups $gate/CLK $pin
  } else {
    dict lappend groups [get_full_name $driver]/A $pin
  }
}
set arrivals [lsort -real [lmap pin [top_register_pins] { get_property $pin arrival_max_rise }]]
set target [lindex $arrivals [expr {int(0.9 * ([llength $arrivals] - 1))}]]
set step 20.0
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set early {}
  dict for {input pins} $groups {
    set mean [mean_late_arrival $pins]
    if {$target - $mean > 0.75 * $step} {
      dict set early $input $mean
    }
  }
  utl::info FLW 950 [format "group round %d: %d of %d groups early of %.1f ps, buffer delay %.1f ps" \
    $round [dict size $early] [dict size $groups] $target $step]
  if {![dict size $early]} {
    break
  }
  dict for {input mean} $early {
    incr added
    delay_ahead $input
  }
  estimate_parasitics -placement
  set gained 0.0
  dict for {input mean} $early {
    set gained [expr {$gained + [mean_late_arrival [dict get $groups $input]] - $mean}]
  }
  set step [expr {max(5.0, $gained / [dict size $early])}]
}
utl::info FLW 951 "$added buffers ahead of early register groups"

# each partition pin to the latest of the four
set lane_pin_names [lmap entry $lane_pins { string cat [lindex $entry 0] /core_clk }]
set latest [tcl::mathfunc::max {*}[lmap pin $lane_pin_names { late $pin }]]
foreach pin $lane_pin_names {
  balance [list $pin] "expr {$latest - \[late $pin\]}" $pin 35.0
}

# then the early side at its root
proc lane_flop_mean {} {
  global lane_pin_names lane_insertion
  return [expr {[tcl::mathop::+ {*}[lmap pin $lane_pin_names { late $pin }]] / [llength $lane_pin_names] \
    + $lane_insertion}]
}
set register_root ""
set lanes_root clk_lanes_centre/A
foreach load [get_pins -of_objects [get_nets [$trunk getName]] -filter "direction == input"] {
  if {[get_full_name $load] ne $lanes_root} {
    set register_root [get_full_name $load]
  }
}
utl::info FLW 963 [format "partition flops %.1f ps, top registers %.1f ps" [lane_flop_mean] [top_sink_mean]]
if {[lane_flop_mean] > [top_sink_mean]} {
  balance [list $register_root] {expr {[lane_flop_mean] - [top_sink_mean]}} registers 15.0
} else {
  balance [list $lanes_root] {expr {[top_sink_mean] - [lane_flop_mean]}} partitions 15.0
}
utl::info FLW 963 [format "partition flops %.1f ps, top registers %.1f ps" [lane_flop_mean] [top_sink_mean]]
utl::info FLW 962 "$trim trim buffers in the clock tree"

# banks
# Each bank's clock pins stand at its foot, 20 um below the band, so a buffer in the band beside
# the column's pin gap drives them down the gap. The bank's pins need 50 ps of hold against its
# write registers, which sit on a clock gate's branch, so the buffer takes the net that clocks
# that gate, ahead of any trim buffers, and the bank runs a little ahead of its registers.
proc gate_clock_net {register} {
  set iterm [$register findITerm CLK]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      break
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }

  # above the trims that delayed the gate
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match *clktrim_* [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
set banks {}
foreach iterm $bank_pins {
  dict lappend banks [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $banks {
  regexp {u_pixel_bank(\d)/} $name -> bank
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set source ""
  foreach register [$block getInsts] {
    if {[string match "u_pixel_bank$bank/write_data_q*" [$register getName]]} {
      set source [gate_clock_net $register]
      break
    }
  }
  if {$source eq ""} {
    utl::error FLW 965 "no clock gate found for the write registers of bank $bank"
  }
  set pin_gap [expr {$channel_width - 0.5 - [ord::dbu_to_microns [$box getDX]]}]
  if {[$inst getOrient] eq "R180"} {
    set x [expr {[ord::dbu_to_microns [$box xMax]] + $pin_gap + 0.3}]
  } else {
    set x [expr {[ord::dbu_to_microns [$box xMin]] - $pin_gap - 1.0}]
  }
  set net [odb::dbNet_create $block clk_bank$bank]
  $net setSigType CLOCK
  add_clock_buffer clk_bank${bank}_buffer BUFx16f_ASAP7_75t_L $x $branch_y $source $net
  foreach iterm $iterms {
    $iterm connect $net
  }
}

set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {40 10}
estimate_parasitics -placement
report_stage 4_2_cts_balanced
save_stage 4_2_cts_balanced

# repair after the tree
# Both corners are loaded, so hold is repaired at the fast corner while setup holds at the
# slow one. The HB delay cells are freed for the hold repair only, as in the partition. The
# hold margin of 15 ps covers the placement estimate's error against extraction, which left
# two scan inputs 1.6 ps short at sign-off with a margin of 10 ps. A margin of 20 ps took 1,900
# hold buffers into the full band, and legalizing them cost 225 ps of setup.
repair_timing -setup -setup_margin 10 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 15 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
detailed_placement -max_displacement {40 10}

# Legalizing the hold buffers in the full band moves cells on the MSA to pacer paths, which lost
# up to 120 ps of setup, so setup is repaired once more with the hold fixes in place.
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -setup_margin 10 -verbose
detailed_placement -max_displacement {40 10}
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts

save_stage 4_cts
