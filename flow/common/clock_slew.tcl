# Clock-pin slew at TT on the extracted routed database, for the ECO
# Sign-off holds every register clock pin to 60 ps at TT, a corner that the
# other stages don't load, so this session reads TT alone and lists the pins
# within 10% of the limit.
source flow/common/level.tcl

set limit_ps 60.0
set listed_ps [expr {0.9 * $limit_ps}]

source [asap7_platform]/liberty_suppressions.tcl
asap7_read_libs TT $vts
if {$level eq "top"} {
  foreach library $top_sram_libs {
    read_liberty $library
  }
  read_liberty [string map {_ss.lib _tt.lib} [dict get $top_tile_libs SS]]
}
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build/5_2_route.spef

set report [open $build/reports/clock_slew_tt.txt w]
set worst 0.0
set listed 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $listed_ps} {
    puts $report [format "%s %.2f" [get_full_name $pin] $slew]
    incr listed
  }
}
close $report
puts [format "clock slew: worst %.1f ps at TT, %d register clock pins over %.0f ps" $worst $listed $listed_ps]
