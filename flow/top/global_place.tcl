source flow/common/load.tcl
source flow/common/outline.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
load_stage 2_floorplan.odb
set_dont_use $::env(DONT_USE_CELLS)

buffer_ports

# fences
# Left free, the placer spreads the register file and the pacer along the whole band. Global
# placement so runs with fences drawn from the data flow:
# - strip: only the buffers between the south pins and the partitions' south pins
# - registers: APB slave and register file at the west end, under the APB pins and west of the
#   first bank column
# The bank registers are set out beside their banks below, and the output stage finds its
# place by the pixel pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set lane_bottom [$core yMax]
set lane_top [$core yMin]
set strip {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "dprx_lane"} {
    set box [$inst getBBox]
    set lane_bottom [expr {min($lane_bottom, [$box yMin])}]
    set lane_top [expr {max($lane_top, [$box yMax])}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getBBox] yMin] == [$box yMin]} {
        foreach other [[$iterm getNet] getITerms] {
          if {[[$other getInst] getMaster] ne $master} {
            lappend strip [$other getInst]
          }
        }
      }
    }
  }
}
set band_height [expr {[$core yMax] - $lane_top}]

set registers {}
set register_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^u_(apb|regs)/} $name]} {
    lappend registers $inst
    incr register_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}

proc fence {name box cells} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -unique $cells] {
    $group addInst $inst
  }
  return [list $group $region]
}

# The register fence's rows are filled to 60% before padding, near the band's own fill once
# the bank columns are taken out.
set fill 0.6
set first_column [ord::microns_to_dbu [expr {$top_margin_x + $lane_width}]]
set register_width [expr {min(int($register_area / ($fill * $band_height)), $first_column - [$core xMin])}]
set fences [concat \
  [fence strip [list [$core xMin] [$core yMin] [$core xMax] $lane_bottom] $strip] \
  [fence registers [list [$core xMin] $lane_top [expr {[$core xMin] + $register_width}] [$core yMax]] \
    $registers]]

# bank registers
# Each bank's write and read registers are set out in the band beside the column's pin gap
# before global placement and held there while it runs, since fences of that size stalled the
# placer. Their rows are filled to 45%, and the legalizer settles them afterwards.
set band_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $lane_top} {
    dict set band_rows [[$row getBBox] yMin] [$row getOrient]
  }
}
set band_rows [lsort -integer -index 0 [lmap {y orient} $band_rows { list $y $orient }]]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set held {}
# Held at 60%, the blocks of banks 1 and 2 drew the unpacker and the pixel FIFO's logic in
# beside them, and with the tree and the hold buffers their rows ended 82% and 88.5% full,
# where the detailed route stalled (run 016). Each is now held at 45%, and in the blocks of
# banks 1 to 3 cells that stand only while global placement runs take the rows to 60%, near
# the placer's target, so that it keeps other logic out. Bank 0's block lies in the span
# below, whose blockage does the same. A partial blockage cannot serve here: the placer
# counts every one against the register fence's area, and three more overfilled it
# (GPL-0301, 137%). Filled to full, the blocks stood over the target for good, and the
# placer diverged at an overflow of 0.39 (GPL-0305).
set bank_fill 0.45
set block_fill 0.60
set stand_ins {}
set stand_in_masters {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend stand_in_masters [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
}
# fills a share of the free stretch x0 to x1 in steps of 22 sites
proc stand_in {x0 x1 y orient} {
  global block stand_ins stand_in_masters bank_fill block_fill site
  set share [expr {($block_fill - $bank_fill) / (1.0 - $bank_fill)}]
  for {set x $x0} {$x < $x1} {set x $next} {
    set next [expr {min($x1, $x + 22 * $site)}]
    set end [expr {$x + int(round($share * ($next - $x) / double($site))) * $site}]
    foreach master $stand_in_masters {
      while {$x + [$master getWidth] <= $end} {
        set inst [odb::dbInst_create $block $master stand_in_[llength $stand_ins]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend stand_ins $inst
        set x [expr {$x + [$master getWidth]}]
      }
    }
  }
}
for {set bank 0} {$bank < 4} {incr bank} {
  set cells {}
  set width 0
  foreach inst [$block getInsts] {
    if {[string match "u_pixel_bank$bank/*" [$inst getName]] && [[$inst getMaster] isCore]} {
      lappend cells [list [$inst getName] $inst]
      incr width [[$inst getMaster] getWidth]
    }
  }
  set span [expr {int(ceil($width / $bank_fill / [llength $band_rows] / double($site))) * $site}]
  set west [ord::microns_to_dbu [expr {$top_margin_x + ($bank + 1) * ($lane_width + $channel_width) - $channel_width}]]
  set west [expr {$west / $site * $site}]
  set east [expr {$west + [ord::microns_to_dbu $channel_width]}]
  set start [expr {$bank < 2 ? $east + $site : $west - $span - $site}]
  dict set bank_blocks $bank [list $start [expr {$start + $span}]]
  set row 0
  set x $start
  foreach entry [lsort -dictionary -index 0 $cells] {
    set inst [lindex $entry 1]
    set step [expr {int(ceil([[$inst getMaster] getWidth] / $bank_fill / double($site))) * $site}]
    if {$x + $step > $start + $span} {
      if {$bank > 0} { stand_in $x [expr {$start + $span}] {*}[lindex $band_rows $row] }
      set x $start
      set row [expr {($row + 1) % [llength $band_rows]}]
    }
    lassign [lindex $band_rows $row] y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    if {$bank > 0} { stand_in [expr {$x + [[$inst getMaster] getWidth]}] [expr {$x + $step}] $y $orient }
    set x [expr {$x + $step}]
  }
  if {$bank > 0} {
    stand_in $x [expr {$start + $span}] {*}[lindex $band_rows $row]
    for {set r [expr {$row + 1}]} {$r < [llength $band_rows]} {incr r} {
      stand_in $start [expr {$start + $span}] {*}[lindex $band_rows $r]
    }
  }
}
# output stage and unpacker
# Left free, the placer put the output stage and the pixel FIFO's read side east of the third
# bank column and the unpacker across it, so that the read data of banks 0 to 2 crossed the
# third column on their way east and the pixel data crossed it again on their way back to the
# pixel pins: 433 nets over a column where only M6 runs east-west, and the detailed route did
# not converge there (run 017). While global placement runs, the output stage and the pixel
# FIFO's logic are fenced under the pixel pins, between the blocks of banks 1 and 2, and the
# unpacker east of the third column. The third column is then crossed by bank 3's read data and
# the unpacker's write data and input. Each fence is filled to 55%: with the fences filled to
# 40% the rest of the band's logic stood at an overflow of 0.3 for 2,000 iterations and the
# placer diverged (GPL-0305).
set fence_fill 0.55
set fence_y0 $lane_top
set fence_y1 [$core yMax]
set output_cells {}
set unpack_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(pixel_out|pixel_fifo)/} [$inst getName]]} {
    lappend output_cells $inst
  } elseif {[string match "u_unpack/*" [$inst getName]]} {
    lappend unpack_cells $inst
  }
}
proc fence_width {cells} {
  global fence_fill fence_y0 fence_y1 site
  set area 0
  foreach inst $cells {
    incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  return [expr {int(ceil($area / $fence_fill / ($fence_y1 - $fence_y0) / double($site))) * $site}]
}
set pixel_x {}
foreach bterm [$block getBTerms] {
  if {[string match pix_* [$bterm getName]]} {
    lappend pixel_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  }
}
set pixel_centre [expr {([tcl::mathfunc::min {*}$pixel_x] + [tcl::mathfunc::max {*}$pixel_x]) / 2}]
set width [fence_width $output_cells]
set output_x0 [expr {max([lindex [dict get $bank_blocks 1] 1] + $site, $pixel_centre - $width / 2) / $site * $site}]
set output_x1 [expr {min([lindex [dict get $bank_blocks 2] 0] - $site, $output_x0 + $width)}]
set column3_east [ord::microns_to_dbu [expr {$top_margin_x + 3 * ($lane_width + $channel_width)}]]
set unpack_x0 [expr {($column3_east + $site) / $site * $site}]
set unpack_x1 [expr {min([lindex [dict get $bank_blocks 3] 0] - $site, $unpack_x0 + [fence_width $unpack_cells])}]
lappend fences {*}[fence output [list $output_x0 $fence_y0 $output_x1 $fence_y1] $output_cells] \
  {*}[fence unpack [list $unpack_x0 $fence_y0 $unpack_x1 $fence_y1] $unpack_cells]
foreach name {output unpack} cells [list $output_cells $unpack_cells] {
  set box [lindex [[$block findRegion $name] getBoundaries] 0]
  set area 0
  foreach inst $cells {
    incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  puts [format "fence %s: x %.2f to %.2f um, %d cells, %.1f um2, %.1f%% of its rows" $name \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [llength $cells] [expr {$area / 1e6}] \
    [expr {100.0 * $area / (double([$box xMax] - [$box xMin]) * ($fence_y1 - $fence_y0))}]]
}
puts "bank blocks: [llength $stand_ins] stand-in cells, [format %.1f [expr {[tcl::mathop::+ 0 {*}[lmap i $stand_ins {expr {[[$i getMaster] getWidth] * [[$i getMaster] getHeight]}}]] / 1e6}]] um2"

# The global placer counts every placement blockage against a fence's own area, and the
# detailed placer fails on fences. The channel blockages cover no rows, so they are lifted
# for global placement, and the fences go once it is done.
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ord::dbu_to_microns $value
  }]
  odb::dbBlockage_destroy $blockage
}

# span east of the first bank column
# The MSA parser and the pacer are drawn west toward the register file and pile up against the
# first bank column, which breaks the band. There the rows ended 82% full and the detailed route
# stalled (run 015), so a partial blockage holds the span to 52% while global placement runs.
# At 45% the cells it displaced took the global route to 269 mm, left 28 gcells over capacity
# beside the third bank column and sent clock nets over the partitions (run 016). The placer
# counts the blocked share against the register fence's area too, and 35% over 26 um overfilled
# that fence.
set span_west [expr {$top_margin_x + $lane_width + $channel_width}]
create_blockage -region [list $span_west [ord::dbu_to_microns $lane_top] [expr {$span_west + 21.6}] \
  [ord::dbu_to_microns [$core yMax]]] -max_density 52

# The target density lies 15% of the way from the uniform spread to full. At half of the way the
# placer packed the band beside the first two bank columns and left its east end nearly empty (a
# quarter of the east segment's rows filled), and the detailed route found 29,789 violations in its
# first pass, 57% of them in those two spans, and did not converge (run 014). At 15% the same first
# pass found 12,066, spread along the band, and the repaired global route ended at +6.6 ps setup
# and +14.2 ps hold (run 014). With a site of padding on either side the placer could not bring the
# overflow under 0.35 (run 010), so global placement runs without padding and stops at an overflow
# of 0.2, and the legalizer adds the padding and spreads the rest.
set uniform [gpl::get_global_placement_uniform_density]
set density [expr {$uniform + 0.15 * (1.0 - $uniform)}]
global_placement -timing_driven -routability_driven -density $density -overflow 0.2

foreach inst $stand_ins {
  odb::dbInst_destroy $inst
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach {group region} $fences {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach box $channels {
  create_blockage -region $box
}

# scan chains
# The APB chain is 0 and the core chains 1 to 5, all ending on the west edge. The partitions' chains
# pass through to their own ports in the netlist.
scan_stitch {apb_clk {0} core_clk {1 2 3 4 5}} $::env(REPORTS_DIR)/scan_chains.txt

estimate_parasitics -placement
report_design_area
save_stage 3_3_place_gp
