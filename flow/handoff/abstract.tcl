# Engine LEF abstract from the routed top, and the supply shapes that the chip connects to
source flow/top/settings.tcl

read_db $top_build/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# M8 and M9 straps of each supply net, in microns
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set shapes [open $::env(HANDOFF_SUPPLY_SHAPES) w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} {
        continue
      }
      puts $shapes [format "%s %s %s %.4f %.4f %.4f %.4f" [$net getName] [$net getSigType] $layer \
        [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
    }
  }
}
close $shapes
