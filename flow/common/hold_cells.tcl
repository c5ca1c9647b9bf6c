# Hold repair with the smallest delay cell that covers each miss

# repair_timing -hold takes one cell for every buffer it inserts, the one
# with the most delay for its area (HB4xp67 here), however small the miss.
# Each inserted cell is then tried at the smaller sizes, smallest first, and
# keeps the first at which the paths through it and through its driver hold
# their hold margin (or lose none below it) and setup loses nothing below
# its margin. A smaller cell speeds up its driver's other loads as well,
# which can cost a path through a neighbour a few picoseconds, so a second
# repair follows for what slipped under the margin.
proc downsize_hold_cells {cells hold_margin setup_margin} {
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set rank [lsearch -exact $cells $master]
    if {$rank <= 0} {
      continue
    }
    set name [$inst getName]
    set output [get_pins "$name/Y"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins "$name/A"]] -filter "direction==output"]
    set setup_before [get_property $output slack_max]
    set driver_before [expr {[llength $driver] ? [get_property $driver slack_min] : 1e9}]

    set kept 0
    foreach smaller [lrange $cells 0 [expr {$rank - 1}]] {
      replace_cell $name $smaller
      set driver_after [expr {[llength $driver] ? [get_property $driver slack_min] : 1e9}]
      if {[get_property $output slack_min] >= $hold_margin
          && $driver_after >= min($driver_before, $hold_margin)
          && [get_property $output slack_max] >= min($setup_before, $setup_margin)} {
        set kept 1
        incr resized
        break
      }
    }
    if {!$kept} {
      replace_cell $name $master
    }
  }
  return $resized
}

proc hold_cell_counts {cells} {
  set counts {}
  foreach cell $cells {
    dict set counts $cell 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $counts $master]} {
      dict incr counts $master
    }
  }
  return $counts
}

# With guard_setup set, hold repair keeps the setup margin as well and
# leaves a miss that it can only mend at setup's cost to a later stage.
proc repair_hold_smallest {cells hold_margin setup_margin {guard_setup 0}} {
  set guard [expr {$guard_setup ? [list -setup_margin $setup_margin] : {}}]
  unset_dont_use [get_lib_cells $cells]
  repair_timing -hold -hold_margin $hold_margin {*}$guard -verbose
  puts "hold cells after repair: [hold_cell_counts $cells]"
  puts "hold cells resized: [downsize_hold_cells $cells $hold_margin $setup_margin]"
  repair_timing -hold -hold_margin $hold_margin {*}$guard -verbose
  set_dont_use [get_lib_cells $cells]
  puts "hold cells: [hold_cell_counts $cells]"
}
