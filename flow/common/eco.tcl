# Timing ECO on the routed database: clock pins near the TT slew limit,
# setup at SS and hold at FF on the extracted parasitics, then an
# incremental route of the changed nets. A routed database with nothing to
# mend passes through unchanged.
#
# One session makes one round (ECO_ROUND, from 1). Round 1 starts from the
# routed database and its extraction, a later round from the round before.
# Each round extracts its result and times it; the make rule runs another
# round while setup misses or hold lies under its margin, three at most, and
# fails the stage when the third still misses. In run top-17 round 2
# stopped with RSZ-0074 (the global route of a refiner net that its setup
# repair took up reached one of its four pins), in the same session as
# round 1 and again in a new session after a fresh global route: a later
# round is untested, and an error stops the stage.
source flow/common/level.tcl
# The ECO times extracted parasitics, so its hold margin covers only what
# flat timing finds inside a block beyond its own view (4 to 6 ps), not the
# 6 ps that extraction takes from a global-route estimate. At the top's 12 ps
# it put 172 ps of delay cells on a refiner register for an endpoint at
# +11.4 ps, and a setup path through the same buffer then missed (top-17).
set eco_hold_margin 6
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set eco_input $build/5_2_route
} else {
  set eco_input $build/5_3_eco_r[expr {$round - 1}]
}
# The top's ECO reads the tile's hold view at the fast corner, whose outputs
# switch at their earliest arrival. The stages before it keep the fast view,
# which gives each tile output its latest arrival and so reads hold on paths
# out of a tile up to 11.5 ps better than flat timing (tile-20).
if {$level eq "top"} {
  dict set macro_libs FF [concat $top_sram_libs build/tile/cse_tile_ff_hold.lib]
}
load_stage $eco_input.odb
read_spef -corner ss $eco_input.spef
read_spef -corner ff $eco_input.spef

# Clock pins within 10% of the TT slew limit (flow/common/clock_slew.tcl)
set slow_clock_pins {}
if {$round == 1} {
  set stream [open $build/reports/clock_slew_tt.txt]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line ne ""} {
      lappend slow_clock_pins [lindex $line 0]
    }
  }
  close $stream
}

# A slow pin's sinks that lie nearer the slow pins' centre than the
# driver move to a new buffer at that centre, so the long clock wire to
# them carries one buffer input instead of several pins.
proc split_clock_sinks {pin_names} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set groups [dict create]
  foreach name $pin_names {
    set split [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set index 0
  dict for {net_name iterms} $groups {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    set x 0
    set y 0
    foreach iterm $iterms {
      incr x [[$iterm getBBox] xCenter]
      incr y [[$iterm getBBox] yCenter]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set driver_x [[$driver getBBox] xCenter]
    set driver_y [[$driver getBBox] yCenter]
    set buffer [odb::dbInst_create $block $master clkbuf_eco_$index]
    set new_net [odb::dbNet_create $block clknet_eco_$index]
    $new_net setSigType CLOCK
    set moved 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      set pin_x [[$iterm getBBox] xCenter]
      set pin_y [[$iterm getBBox] yCenter]
      if {abs($pin_x - $x) + abs($pin_y - $y) < abs($pin_x - $driver_x) + abs($pin_y - $driver_y)} {
        $iterm disconnect
        $iterm connect $new_net
        incr moved
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: $moved sinks of $net_name moved to [$buffer getName]"
    incr index
  }
}

# Master, place and orientation of every cell
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Hold endpoints under the margin on the extracted parasitics, each with the
# nets of its path
proc hold_targets {} {
  global eco_hold_margin
  set targets {}
  foreach path [find_timing_paths -path_delay min -corner ff -slack_max $eco_hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    lappend targets [list [get_full_name $pin] [get_property $path slack] [path_nets $path]]
  }
  return $targets
}

proc path_nets {path} {
  set nets {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    dict set nets $name [net_pins [get_pins -quiet $name]]
  }
  return $nets
}

proc path_untouched {nets} {
  dict for {name pins} $nets {
    if {[net_pins [get_pins -quiet $name]] ne $pins} {
      return 0
    }
  }
  return 1
}

proc net_pins {pin} {
  if {$pin eq ""} {
    return {}
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  return [lsort [lmap net_pin [get_pins -quiet -of_objects $net] {get_full_name $net_pin}]]
}

# Delay cells where the hold repair left a target's path as it was
# repair_timing times the nets around its moves on estimated parasitics, and
# an estimate can read hold as met on a net that it never changed. In top-23
# the net from tile 3's cand_data[2] carried 7.0 fF of wire once extracted
# and 11.3 fF in the estimate, the tile's output then read 9 ps later, and the
# endpoint went from -1.03 to -2.36 ps over two rounds that left its path
# alone. Such a target gets the smallest delay cell whose early FF delay
# (10 ps input slew, 1.44 fF) covers its miss of the margin, placed at the
# endpoint, provided the path keeps 100 ps of setup slack at SS.
proc delay_untouched_targets {round targets} {
  global eco_hold_margin
  set delays {HB1xp67_ASAP7_75t_L 14.4 HB2xp67_ASAP7_75t_L 20.2 HB3xp67_ASAP7_75t_L 26.4 HB4xp67_ASAP7_75t_L 33.3}
  set index 0
  foreach target $targets {
    lassign $target name slack nets
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![path_untouched $nets]} {
      continue
    }
    set setup_paths [find_timing_paths -path_delay max -corner ss -to $pin]
    set setup_slack [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
    if {$setup_slack < 100} {
      puts [format "eco: round %d leaves %s at %.2f ps, setup slack %.2f ps" $round $name $slack $setup_slack]
      continue
    }
    set need [expr {$eco_hold_margin - $slack}]
    set cell HB4xp67_ASAP7_75t_L
    foreach {candidate delay} $delays {
      if {$delay >= $need} {
        set cell $candidate
        break
      }
    }
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_${round}_$index \
      -net_name eco_hold_net_${round}_$index
    puts [format "eco: round %d, %s at %s, %.2f ps extracted, its path left alone by the repair" \
      $round $cell $name $slack]
    incr index
  }
}

# One round: repair at SS and FF on the parasitics in hand, legalize the new
# and resized cells only, and route again the nets that they touch. Hold
# repair is held to the setup margin as well. New nets have only estimated
# parasitics here, so the round is judged again on its own extraction: in
# run top-17, a clean rebuild, round 1 put two delay cells on a refiner path
# that had 76 ps of setup slack, and it missed by 4.6 ps once extracted.
proc eco_round {round slow_pins} {
  global build level layer_adjustments setup_margin eco_hold_margin hold_cells
  # Placement and masters ahead of the repair
  set block [ord::get_db_block]
  set before [cell_state]

  restore_blockages
  remove_fillers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  split_clock_sinks $slow_pins
  set hold_targets [hold_targets]

  # scan_en is freed for the repair, as in the earlier stages.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $setup_margin -verbose
  delay_untouched_targets $round $hold_targets
  set_dont_use [get_lib_cells $hold_cells]

  # Only new and resized cells move: the others are locked while the
  # placer legalizes, so their wires stay valid.
  set after [cell_state]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_case_analysis 0 [get_ports scan_en]

  # Nets of new, resized or moved cells lose their wires and route again.
  set after [cell_state]
  set nets {}
  set changed 0
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    incr changed
    lappend changed_insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  puts "eco: round $round, $changed cells new, resized or moved; [llength $nets] nets route again"
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # Incremental global routing ended with GRT-0116 (congestion) in the
  # ECO trial on top-12; the detailed router works from its guides.
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt

  # An untouched pin next to the new cells can lose its access point
  # (DRT-1231 on a scan-enable pin of the refiner, run top-13). The nets of
  # every cell within a few microns of a changed cell then lose their wires
  # too, in a wider ring at each attempt, and the route runs again.
  set route_args [list -output_drc $build/reports/5_3_eco_drc.rpt \
    -droute_end_iter [dict get {tile 64 top 5} $level] -verbose 1]
  set dbu [$block getDbUnitsPerMicron]
  for {set attempt 1} {[catch {detailed_route {*}$route_args} message]} {incr attempt} {
    if {$attempt > 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set ring [expr {2 * $attempt * $dbu}]
    set cleared 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach changed_inst $changed_insts {
        set near [$changed_inst getBBox]
        if {[$box xMax] + $ring < [$near xMin] || [$box xMin] - $ring > [$near xMax]
            || [$box yMax] + $ring < [$near yMin] || [$box yMin] - $ring > [$near yMax]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
          }
        }
        break
      }
    }
    puts "eco: $message; $cleared more nets within [expr {2 * $attempt}] um of the changed cells route again"
  }
  check_antennas -report_file $build/reports/5_3_eco_antennas.rpt

  fill_rows
  global_connect
  check_placement -verbose
  return $changed
}

# Extraction of the patched layout, read at both corners
proc eco_extract {spef} {
  extract_parasitics -ext_model_file [asap7_platform]/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

source flow/common/fill.tcl
set eco_output $build/5_3_eco_r$round
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: round %d, before, setup %.2f ps, hold %.2f ps" $round $setup_before $hold_before]
if {$setup_before >= 0 && $hold_before >= $eco_hold_margin && [llength $slow_clock_pins] == 0} {
  puts "eco: both met with margin and no slow clock pin, no change"
  file copy -force $eco_input.spef $eco_output.spef
  set verdict "done"
} elseif {[eco_round $round $slow_clock_pins] == 0} {
  puts "eco: round $round changed nothing"
  file copy -force $eco_input.spef $eco_output.spef
  set verdict [expr {$setup_before >= 0 && $hold_before >= 0 ? "done" : "missing"}]
} else {
  # Written ahead of the extraction, which drops the router's patches (as
  # in final.tcl): written after it, top-16 lost 7 wires from its GDS and
  # broke spacing rules in thousands of places at sign-off.
  write_db $eco_output.odb
  eco_extract $eco_output.spef
  set setup_after [sta::worst_slack -max]
  set hold_after [sta::worst_slack -min]
  puts [format "eco: round %d, after, setup %.2f ps, hold %.2f ps (extracted)" $round $setup_after $hold_after]
  if {$setup_after >= 0 && $hold_after >= $eco_hold_margin} {
    set verdict "done"
  } elseif {$round >= 3} {
    set verdict [expr {$setup_after >= 0 && $hold_after >= 0 ? "done" : "missing"}]
  } else {
    set verdict "another round"
  }
}
if {![file exists $eco_output.odb]} {
  write_db $eco_output.odb
}

# Endpoints still missing
# Named in the log at the end of every round that leaves a miss, so that a
# later round that stops on an error still leaves them on record.
if {$verdict ne "done"} {
  foreach check {max min} corner {ss ff} {
    foreach path [find_timing_paths -path_delay $check -corner $corner -slack_max 0 -group_path_count 20 \
                    -endpoint_path_count 1 -sort_by_slack] {
      puts [format "eco: round %d misses %s %.2f ps at %s" $round [dict get {max setup min hold} $check] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
if {$verdict eq "missing"} {
  error "eco: round $round leaves misses that no further round is to mend, see the endpoints above"
}
puts "eco: round $round $verdict"
