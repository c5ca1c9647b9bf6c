# Supply via stacks at the router's last violations
#
# The router's later passes on the routed top took 10 minutes a pass on 4
# threads and kept the same 7 violations, and rerouting whole nets did not
# converge (top-12: 35 to 57; top-13: 7 to 7). All were M3 wires of
# scan-enable nets against the M3 pad of a stack from an M2 rail to an M7
# strap. These procedures remove the stacks that a router's report names;
# the rail keeps the stacks 5.4 um away on either side.

# Vias and pads of the stack of a supply net that meets a box
proc supply_stack_at {net box} {
  set small [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [$shape getDX] < $small && [$shape getDY] < $small
          && [$shape xMin] < [lindex $box 2] && [$shape xMax] > [lindex $box 0]
          && [$shape yMin] < [lindex $box 3] && [$shape yMax] > [lindex $box 1]} {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach other [$swire getWires] {
          if {[$other getDX] < $small && [$other getDY] < $small
              && [$other xMin] <= $x && [$other xMax] >= $x && [$other yMin] <= $y && [$other yMax] >= $y} {
            lappend found $other
          }
        }
        return [lsort -unique $found]
      }
    }
  }
  return {}
}

# Removes the stacks at the supply-net violations of a router's report
proc remove_supply_stacks {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set pattern {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
  set shapes {}
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    set box [lmap {value margin} [list $x0 -0.1 $y0 -0.1 $x1 0.1 $y1 0.1] {
      expr {round(($value + $margin) * $dbu)}
    }]
    foreach source $sources {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net isSpecial]} {
        lappend shapes {*}[supply_stack_at $net $box]
      }
    }
  }
  set shapes [lsort -unique $shapes]
  puts "Supply stack shapes removed at the router's violations: [llength $shapes]"
  foreach shape $shapes {
    odb::dbSBox_destroy $shape
  }
}
