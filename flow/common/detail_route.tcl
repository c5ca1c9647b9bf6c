# Detailed routing, antenna repair and fill
source flow/common/level.tcl
load_stage $build/5_1_grt.odb

# Router iterations by level. At the top the router's stubborn-tile passes
# (from the sixth on) grew from 16 GB to 46.9 GB of the machine's 47 with 24
# spacing violations left (run top-11): the top stops after the guide-tile
# passes and reroutes the nets at the remaining violations instead.
set iterations [dict get {tile 64 top 5} $level]
set drc_report $build/reports/5_route_drc.rpt

proc route_pass {} {
  global iterations drc_report
  detailed_route -output_drc $drc_report -droute_end_iter $iterations \
    -drc_report_iter_step 10 -verbose 1
}

# Violations in the router's report and the nets named as their sources
proc drc_violations {report} {
  set count 0
  set nets {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    } elseif {[string match "srcs:*" [string trim $line]]} {
      foreach source [lrange [string trim $line] 1 end] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $stream
  return [list $count [lsort -unique $nets]]
}

route_pass
write_db $build/5_2_route_drt.odb

# Each round takes the nets at the remaining violations off and routes them
# again, with the rest of the routing in place.
set block [ord::get_db_block]
for {set round 1} {$round <= 4} {incr round} {
  lassign [drc_violations $drc_report] count nets
  if {$count == 0} {
    break
  }
  if {[llength $nets] == 0} {
    puts "Reroute round $round: $count violations name no net to route again"
    break
  }
  puts "Reroute round $round: $count violations, [llength $nets] nets: [lrange $nets 0 19]"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name from the violation report is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_pass
}

# A repaired antenna changes the net, so each round routes again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 10
  route_pass
}
check_antennas -report_file $build/reports/antennas.rpt
lassign [drc_violations $drc_report] count nets
puts "Routing violations after repair: $count"
write_db $build/5_2_route_unfilled.odb

# Fill, in the implant of each Vt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/5_2_route.odb
