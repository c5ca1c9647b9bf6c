# Top power grid: rails in the spine, M7 straps over the whole die, an M8
# and M9 mesh, macro grids for the SRAMs and the tiles' M6 supply pins
#
# The top may drop 1.5% of 0.63 V (9.45 mV) on each rail, fed from bumps on
# a 50 um pitch. M8 and M9 carry supply alone, so their straps take the
# layers' widest 2 um on a 6 um pitch. M7 straps on a 5.4 um pitch cross
# every M6 strap of the tiles and feed the spine's rails through via stacks
# every 2.7 um.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
# Stacks from the rails to M7 keep three cuts a layer at a 78 nm pitch:
# full-width stacks left 0.52 um M3 pads that the router could not clear
# (24 to 35 M3 spacing violations against VSS, runs top-11 and top-12),
# and V6 cuts 34 nm apart, the LEF's spacing, where the DRC deck wants 45.
add_pdn_connect -grid top -layers {M2 M7} -max_columns 3 -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The tiles' supply pins are their M6 straps, which the M7 straps cross.
# The cut pitch keeps the V6 cuts 45 nm apart.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells cse_tile
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Their supply pins are M4 stripes, which M5 straps cross. M6 and M7 straps
# over the macro carry the supply up to the M8 mesh, since the core's M7
# straps stop at the macro and an 8.4 um wide SRAM could meet only one net
# of them. The grid has no side halo: with one, the core strap beside the
# macro went too, and the rail ends there were fed from one side only.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram_256x64} \
  -halo {0.0 3.0 0.0 3.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# Placement blockages under the rail stacks
# Cells keep out of the sites under each column of stacks from the M2 rails
# to the M7 straps, so no pin lies under a stack and the router keeps the M3
# tracks beside each pad. With cells there, the route ended on M3 spacing
# violations between scan-enable wires and stack pads (runs top-11 to top-13)
# and an ECO's pin had no access point (DRT-1231).
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set stack_columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} {
        continue
      }
      set key [list [$shape xMin] [$shape xMax]]
      if {[dict exists $stack_columns $key]} {
        lassign [dict get $stack_columns $key] low high
        dict set stack_columns $key [list [expr {min($low, [$shape yMin])}] [expr {max($high, [$shape yMax])}]]
      } else {
        dict set stack_columns $key [list [$shape yMin] [$shape yMax]]
      }
    }
  }
}

# Taps and end caps are already placed: a column's blockage leaves out the
# rows where one of them stands in it.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blockages 0
dict for {key span} $stack_columns {
  lassign $key x_low x_high
  lassign $span y_low y_high
  set x_low [expr {($x_low / $site_width) * $site_width}]
  set x_high [expr {(($x_high + $site_width - 1) / $site_width) * $site_width}]
  set cuts {}
  foreach box $fixed_boxes {
    lassign $box box_x_low box_y_low box_x_high box_y_high
    if {$box_x_high > $x_low && $box_x_low < $x_high} {
      lappend cuts [list $box_y_low $box_y_high]
    }
  }
  set bottom [expr {$y_low - $row_height}]
  foreach cut [lsort -integer -index 0 [concat $cuts [list [list [expr {$y_high + $row_height}] 0]]]] {
    lassign $cut cut_low cut_high
    if {$cut_low > $bottom} {
      odb::dbBlockage_create $block $x_low $bottom $x_high [expr {min($cut_low, $y_high + $row_height)}]
      incr blockages
    }
    set bottom [expr {max($bottom, $cut_high)}]
  }
}
puts "power grid: $blockages placement blockages in [dict size $stack_columns] columns under the rail stacks"
