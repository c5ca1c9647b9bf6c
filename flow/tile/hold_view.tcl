# Correlator tile: hold view at the fast corner
#
# write_timing_model gives every clocked output the latest arrival of the
# corner, and every input a hold margin taken without the on-chip variation
# derates, so the fast view reads hold on both sides of a tile better than
# flat timing does (7.1 ps out of tile 5's candidate FIFO and 11.8 ps into
# tile 4's configuration port in top-22). The hold view is the fast view with
# each output's delay tables lowered to the earliest arrival (one corner, no
# derate and no port load, as the model times them, since the top derates the
# arc itself) and each input's hold margin raised to the one that the derated
# tile gives.
source flow/tile/settings.tcl
source flow/common/libraries.tcl
set_thread_count $tile_threads

set database $::env(TILE_VIEW_DB)
set routed [string match *6_final.odb $database]
set clocked [expr {![string match *3_place.odb $database]}]
asap7_read_libs FF $tile_vts
read_db $database

set ::tile_timing_view 1
set ::clock_tree_built $clocked
read_sdc $tile_func_sdc
source [asap7_platform]/setRC.tcl
if {$clocked} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  read_spef $tile_build/6_final.spef
} else {
  estimate_parasitics -placement
}

# Hold margin of each input, derated
# The SDC's port delays count from a register's clock pin and can't be
# replaced, so each input gets a second one, of zero, from an ideal copy of
# the clock. The hold slack from that launch is then the negative margin less
# the hold uncertainty of core_clk.
set uncertainty 10
set period [get_property [get_clocks core_clk] period]
create_clock -name hold_view_launch -period $period
set margins [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name eq "core_clk"} {
    continue
  }
  foreach edge {rise fall} other {fall rise} {
    # The other edge starts a period late, out of the way of the hold search.
    set_input_delay -clock hold_view_launch -add_delay -$edge 0 $port
    set_input_delay -clock hold_view_launch -add_delay -$other $period $port
    set paths [find_timing_paths -path_delay min -from [get_clocks hold_view_launch] -through $port]
    if {[llength $paths] == 1} {
      dict set margins $name $edge [expr {-[get_property [lindex $paths 0] slack] - $uncertainty}]
    }
  }
}

# Model conditions
unset_input_delay -clock hold_view_launch [all_inputs]
unset_timing_derate
set_load 0 [all_outputs]

# Earliest and latest arrival of each output edge
proc output_arrival {port min_max edge} {
  set paths [find_timing_paths -path_delay $min_max -${edge}_to $port -unconstrained]
  if {[llength $paths] != 1} {
    error "hold view: no $min_max $edge path to [get_full_name $port]"
  }
  set path [lindex $paths 0]
  set clock [get_property $path startpoint_clock]
  if {$clock eq "" || [get_full_name $clock] ne "core_clk"} {
    error "hold view: $min_max $edge path to [get_full_name $port] does not start at a core_clk register"
  }
  return [get_property [lindex [get_property $path points] end] arrival]
}

set gaps [dict create]
set widest {0 ""}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set gap [expr {[output_arrival $port max $edge] - [output_arrival $port min $edge]}]
    if {$gap < -0.01} {
      error "hold view: $name $edge earliest arrival lies after the latest ($gap ps)"
    }
    set gap [expr {max($gap, 0.0)}]
    dict set gaps $name $edge $gap
    if {$gap > [lindex $widest 0]} {
      set widest [list $gap "$name $edge"]
    }
  }
}

# Delay tables of the clocked output arcs
set source [open $tile_build/${tile_design}_ff.lib]
set lines [split [read $source] \n]
close $source

set output {}
set pin ""
set clocked_arc 0
set hold_arc 0
set table ""
set raises [dict create]
set raised_tables 0
set lowered 0
set lowered_pins {}
foreach line $lines {
  if {[regexp {^\s*library \(cse_tile_ff\) \{} $line]} {
    set line [string map {cse_tile_ff cse_tile_ff_hold} $line]
  } elseif {[regexp {^(\s*)comment\s*:} $line -> indent]} {
    set line "${indent}comment : \"hold view: clock-to-output at the earliest arrival (flow/tile/hold_view.tcl)\";"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set clocked_arc 0
    set hold_arc 0
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set clocked_arc 0
    set hold_arc 0
    set table ""
  } elseif {[regexp {timing_type : ([a-z_]+);} $line -> type]} {
    set clocked_arc [expr {$type eq "rising_edge"}]
    set hold_arc [expr {$type eq "hold_rising"}]
    if {$type ni {rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
      error "hold view: arc type $type at pin $pin is not handled"
    }
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} \
               $line -> table]} {
  } elseif {$clocked_arc && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
    if {![dict exists $gaps $pin]} {
      error "hold view: clocked output $pin has no measured arrival"
    }
    set gap [dict get $gaps $pin [dict get {cell_rise rise cell_fall fall} $table]]
    set values [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] - $gap}]}]
    set line "$head[join $values ,]$tail"
    incr lowered
    dict set lowered_pins $pin 1
  } elseif {$hold_arc && $table in {rise_constraint fall_constraint} && [regexp {^(\s*values\(")([^",]+)("\);.*)$} $line -> head model tail]} {
    set edge [dict get {rise_constraint rise fall_constraint fall} $table]
    if {![dict exists $margins $pin $edge]} {
      error "hold view: input $pin has a $edge hold arc and no measured margin"
    }
    set margin [dict get $margins $pin $edge]
    if {abs($margin - $model) > 60} {
      error "hold view: input $pin $edge margin $margin ps lies far from the model's $model ps"
    }
    set raised [expr {max($margin, $model)}]
    dict set raises $pin $edge [expr {$raised - $model}]
    set line "$head[format %.5f $raised]$tail"
    incr raised_tables
  }
  lappend output $line
}

set clocked_outputs [llength [dict keys $gaps]]
if {[dict size $lowered_pins] != $clocked_outputs || $lowered != 2 * $clocked_outputs} {
  error "hold view: $lowered delay tables lowered on [dict size $lowered_pins] pins, expected two on each of $clocked_outputs outputs"
}

if {$raised_tables == 0} {
  error "hold view: no input hold arc found"
}

set sink [open $tile_build/${tile_design}_ff_hold.lib w]
puts -nonewline $sink [join $output \n]
close $sink

dict for {name edges} $gaps {
  puts [format "hold view: %-16s rise %5.2f ps fall %5.2f ps" $name [dict get $edges rise] [dict get $edges fall]]
}
puts [format "hold view: %d outputs, widest gap %.2f ps (%s)" $clocked_outputs {*}$widest]
set largest {0 ""}
dict for {name edges} $raises {
  dict for {edge raise} $edges {
    puts [format "hold view: %-16s %s hold margin raised %5.2f ps" $name $edge $raise]
    if {$raise > [lindex $largest 0]} {
      set largest [list $raise "$name $edge"]
    }
  }
}
puts [format "hold view: %d input hold tables, largest raise %.2f ps (%s)" $raised_tables {*}$largest]
