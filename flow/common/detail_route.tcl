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

# The finishing session goes on while the first left violations, for at
# most two more rounds of the router.
if {$step eq "finish"} {
  for {set round 0} {$round < 2 && [drc_violations $drc_report] > 0} {incr round} {
    route_pass
  }
}

# A repaired antenna changes the net, so each round routes again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 10
  route_pass
}
check_antennas -report_file $build/reports/antennas.rpt
puts "Routing violations after repair: [drc_violations $drc_report]"
write_db $build/5_2_route_unfilled.odb

source flow/common/fill.tcl
fill_rows
global_connect
check_placement -verbose

write_db $build/5_2_route.odb
