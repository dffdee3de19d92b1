source flow/common/load.tcl
load_stage 2_3_floorplan_tapcell.odb

set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# M1 to M6 serve the strip and the band. The first M6 pair falls inside the strip, whose rails
# would otherwise reach no strap. M7 crosses everything and lands on the partitions' M6
# pins, and M8 and M9 come down from the bumps. The M9 straps are the block's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm of spacing, which the default array breaks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# The partitions' abstract obstructs neither M5 nor M6 whole, so the core grid's straps on
# those layers would cross the partitions. Obstructions over each partition keep them off
# while pdngen runs.
define_pdn_grid -name partitions -macro -cells dprx_lane
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dprx_lane"} {
    set box [$inst getBBox]
    foreach layer {M5 M6} {
      lappend keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# pixel FIFO banks
# A bank stands upright, so its M4 supply stripes run east-west under M5 straps. The core
# grid's M7 pitch is wider than a bank, and the M5 straps alone dropped 4.4% at the banks, so
# each bank gets M6 straps over it, joined to the M5 straps, and M7 straps of both nets placed
# by its own position, joined to the core grid's M8. The M6 straps keep the core grid's pitch,
# since over a bank M6 is the only layer left for wires running east-west. The bank keeps the
# core grid's M5 straps: at half their pitch over the banks the placement came out 6% longer and
# its detailed route did not converge.
set bank_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set grid bank_[incr bank_count]
  define_pdn_grid -name $grid -macro -instances [$inst getName] -halo {0.3 0.3 0.3 0.3}
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.6
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch 4.0 -offset 1.0
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
}

pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# slivers
# Where pdngen cuts an M7 strap in a bank's pin gap or at the core's east edge, the strap ends
# 32 nm into an M8 strap, or is itself 32 nm wide, and the vias there are shorter or narrower
# than their cuts: 14 V7 cuts stood outside M7 at bank 2 (V7.AUX.1, run 017), and banks 0 and 3
# and the east edge have the same. Each such V6 or V7 via goes, and with it the 32 nm M7 strap
# at the east edge, which then joins nothing. Every strap it leaves keeps a full via elsewhere.
set slivers 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set remove [expr {[regexp {^via[67]_[78]_} [$via getName]] && $width < [ord::microns_to_dbu 0.078]}]
      } else {
        set remove [expr {[[$box getTechLayer] getName] eq "M7" && $width < [ord::microns_to_dbu 0.078]}]
      }
      if {$remove} {
        odb::dbSBox_destroy $box
        incr slivers
      }
    }
  }
}
utl::info FLW 930 "$slivers sliver vias and straps removed from the grid"

# bumps
# Pads of 16 um on a 24 um pitch in four rows, centred on the die, the rails alternating
# along each row and between the rows. At 25 um in three rows the east column's bank lay 25 um
# from its nearest VDD pad and missed the drop limit (run 015). A pad feeds every strap of its
# rail that lies wholly under it, over the pad's whole height, so sign-off gets points every
# 1.6 um along each such M9 strap. Points at the pad's centre only read the drop of a 1.6 um
# contact.
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set pad 16.0
set pitch 24.0
set columns [expr {int(($die_width - $pad) / $pitch) + 1}]
set first [expr {($die_width - $pitch * ($columns - 1)) / 2}]
set sources [dict create VDD {} VSS {}]
foreach {row y} [list 0 [expr {$die_height / 8}] 1 [expr {3 * $die_height / 8}] \
    2 [expr {5 * $die_height / 8}] 3 [expr {7 * $die_height / 8}]] {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first + $pitch * $column}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
          continue
        }
        set centre [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        set width [ord::dbu_to_microns [$shape getDX]]
        if {abs($centre - $x) + $width / 2 <= $pad / 2} {
          for {set point -4} {$point <= 4} {incr point} {
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre [expr {$y + 1.6 * $point}]]
          }
        }
      }
    }
  }
}
set stream [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $stream {[power]}
dict for {net points} $sources {
  puts $stream "sources.$net = \[[join [lsort -unique $points] {, }]\]"
}
close $stream

report_design_area
save_stage 2_floorplan
