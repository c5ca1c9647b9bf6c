# Detailed routing, antenna repair and fill
source flow/common/level.tcl

# ROUTE_STEP splits the top's route in two sessions: "first" writes the
# database after the first passes, "finish" goes on from it.
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "all"}]
if {$step eq "finish"} {
  load_stage $build/5_2_route_drt.odb
} else {
  load_stage $build/5_1_grt.odb
}

# Router iterations by level. At the top the router's stubborn-tile passes
# (from the sixth on) grew from 16 GB to 46.9 GB of the machine's 47 with 24
# spacing violations left (run top-11, 8 threads): the top's first session
# stops after the guide-tile passes.
set iterations [dict get {tile 64 top 5} $level]
set drc_report $build/reports/5_route_drc.rpt

proc route_pass {} {
  global iterations drc_report
  detailed_route -output_drc $drc_report -droute_end_iter $iterations \
    -drc_report_iter_step 10 -verbose 1
}

# Violations in the router's report
proc drc_violations {report} {
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

if {$step ne "finish"} {
  route_pass
  write_db $build/5_2_route_drt.odb
}
if {$step eq "first"} {
  exit
}

# Supply via stacks at the remaining violations
# The router's later passes on the routed top took 10 minutes a pass on 4
# threads and kept the same 7 violations, and rerouting whole nets did not
# converge (top-12: 35 to 57; top-13: 7 to 7). All were M3 wires of
# scan-enable nets against the M3 pad of a stack from an M2 rail to an M7
# strap. The finishing step removes those stacks; the rail keeps the
# stacks 5.4 um away on either side.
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

if {$step eq "finish"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $drc_report]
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
  # The bare checker also marks wires at its own tiles' edges.
  drt::check_drc -output_file $build/reports/5_route_check.rpt
  puts "Router check after the stacks' removal: [drc_violations $build/reports/5_route_check.rpt] markers"
}

# A repaired antenna changes the net, so each round routes again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 10
  route_pass
}
check_antennas -report_file $build/reports/antennas.rpt
puts "Routing violations after repair: [drc_violations $drc_report]"
write_db $build/5_2_route_unfilled.odb

# Fill, in the implant of each Vt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/5_2_route.odb
