# Flat timing of the engine in OpenSTA, one mode and corner a session
source flow/common/libraries.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_spef $::env(FLAT_TILE_SPEF)
set clocks $::env(FLAT_CLOCKS)
set report_dir $::env(FLAT_REPORTS)
set path_count 5

# Setup at the slow corner, hold at the fast one
set check [dict get {SS max FF min} $corner]
set check_name [dict get {max setup min hold} $check]
set session "$mode $corner $check_name"

foreach file [list $top_netlist $tile_netlist] {
  if {![file exists $file]} {
    error "flat timing: no netlist $file"
  }
}

# Libraries
foreach lib [asap7_libs $corner {LVT SLVT}] {
  read_liberty $lib
}
foreach sram {fakeram7_256x32 fakeram_256x64} {
  read_liberty [asap7_platform]/lib/NLDM/$sram.lib
}

# Both levels, the tile in all eight places
read_verilog $tile_netlist
read_verilog $top_netlist
link_design cse_top
set tiles [get_cells -filter "ref_name == cse_tile" *]
if {[llength $tiles] != 8} {
  error "flat timing: [llength $tiles] tile instances, expected 8"
}

# Parasitics
# The placed levels have no clock tree, so their clocks stay ideal and their
# wires carry the placer's estimate. The routed levels are read with the
# extracted SPEF and propagated clocks, which also moves the SDC's port
# budgets to the mean clock arrival.
foreach file [list $top_spef $tile_spef] {
  if {![file exists $file]} {
    error "flat timing: no parasitics $file"
  }
}
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# Drivers without parasitics
# The tool only counts them. Each is listed with the loads on its net, and
# one that drives a load fails the session's summary, since its wire would
# be timed as if it had no length.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set listed 0
set loaded 0
set in_list 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> found]} {
    set in_list 1
    continue
  }
  if {!$in_list || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found } $line]} {
    break
  }
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    error "flat timing: unannotated driver $name not found in the netlist"
  }
  # A dummy load's output (clkload*/Y) has no net at all.
  set loads 0
  foreach net [get_nets -quiet -of_objects $driver] {
    if {$net eq "NULL"} {
      continue
    }
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {$pin ne "NULL" && [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
        incr loads
      }
    }
    $pins finish
  }
  puts "flat timing: unannotated driver $name loads $loads"
  incr listed
  if {$loads} {
    incr loaded
  }
}
if {![info exists found]} {
  error "flat timing: no count of unannotated drivers in the annotation report"
}
puts "UNANNOTATED found $found listed $listed loaded $loaded"
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
  set parasitics "[file tail $top_spef] and [file tail $tile_spef] at every tile, propagated clocks"
} else {
  set parasitics "[file tail $top_spef] and [file tail $tile_spef] at every tile, ideal clocks"
}

# Constraints of the mode, with their uncertainties and derates
read_sdc $sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift. The gates' SE pins are
# set to 0 instead, so that the clock goes through them as it does with SE
# high, and their enable checks are cut, since SE overrides the enable.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  set_disable_timing [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
  puts "flat timing: [llength $gates] clock gates passed in shift"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Whole engine
set wns [worst_slack -$check]
set tns [total_negative_slack -$check]
set violators [llength [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1]]

# Paths across the tile boundary: between a register of a tile and one of
# the top or a top port. A scan flop captures D in functional mode and SI in
# shift, so only that pin ends a path.
set skipped_pins [dict get {func {SI SE} shift {D SE}} $mode]
set tile_registers {}
set top_registers {}
set tile_data_pins {}
set top_data_pins {}
set tile_names [lmap tile $tiles {get_full_name $tile}]
foreach register [all_registers -cells] {
  set inside [expr {[lindex [split [get_full_name $register] /] 0] in $tile_names}]
  if {$inside} {
    lappend tile_registers $register
  } else {
    lappend top_registers $register
  }
  set scan [llength [get_pins -quiet [get_full_name $register]/SI]]
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name in {CLK clk} || ($scan && $name in $skipped_pins)} {
      continue
    }
    if {$inside} {
      lappend tile_data_pins $pin
    } else {
      lappend top_data_pins $pin
    }
  }
}
puts "flat timing: $session"
puts "flat timing: parasitics $parasitics"
puts "flat timing: [llength $tile_registers] tile and [llength $top_registers] top registers"

set crossings {}
foreach {direction from to} [list into [concat $top_registers [all_inputs]] $tile_data_pins \
                               "out of" $tile_registers [concat $top_data_pins [all_outputs]]] {
  set paths [find_timing_paths -path_delay $check -from $from -to $to -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  puts "flat timing: worst paths $direction a tile (slack, start, end)"
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    puts [format "  %8.1f  %s -> %s" $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  lappend crossings $direction $worst
  report_checks -path_delay $check -from $from -to $to -format full_clock_expanded \
    > $report_dir/${mode}_${corner}_[string map {" " _} $direction]_tile.txt
}

report_checks -path_delay $check -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  > $report_dir/${mode}_${corner}_worst.txt

proc ps {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.1f $value]
}
puts [format "RESULT %s %s %s wns %s tns %s violators %d into_tile %s out_of_tile %s" $mode $corner \
  $check_name [ps $wns] [ps $tns] $violators [ps [dict get $crossings into]] [ps [dict get $crossings "out of"]]]
