# Clock arrival at every sink and register-to-register reach, one corner a session

set level [expr {[info exists ::env(SKEW_LEVEL)] ? $::env(SKEW_LEVEL) : "top"}]
source flow/$level/settings.tcl
source flow/common/libraries.tcl
foreach name {design func_sdc vts macro_libs clock_wire_layer} {
  set $name [set ${level}_$name]
}
set corner $::env(SKEW_CORNER)
set database $::env(SKEW_DATABASE)
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]

# Views and database
# Only this corner is loaded, because with SS and FF in one session OpenSTA
# mixes the two corners' clock latencies.
asap7_read_corners [list $corner] $vts
set views {}
if {[dict exists $macro_libs $corner]} {
  set views [dict get $macro_libs $corner]
  read_macro_libs [dict create $corner $views]
}
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source [asap7_platform]/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The path iterators below read the arrivals of a finished search, so one is
# run here.
report_worst_slack -max
report_worst_slack -min

# Design, corner, inputs and clocks
set output [open $::env(SKEW_OUTPUT) w]
puts $output "arrivals $design $corner"
puts $output "database [file normalize $database]"
puts $output "parasitics [expr {$spef ne "" ? [file normalize $spef] : "estimated"}]"
foreach view $views {
  puts $output "view [file normalize $view]"
}
foreach clock [all_clocks] {
  puts $output [format "clock %s %.3f" [get_name $clock] [get_property $clock period]]
}

# Tree cells on a clock path, from the root
proc tree_cells {path} {
  set cells {}
  foreach pin [lreverse [$path pins]] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$pin instance]
    lappend cells "[[$inst cell] name]:[get_full_name $inst]"
  }
  return $cells
}

# Latency of the rise at the pin from its clock's source edge, late and
# early, with the cells of the late path. An arrival beyond a microsecond
# is OpenSTA's infinite one (1e30 s) and is written as inf.
proc clock_latencies {pin} {
  set found {}
  foreach side {max min} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\S+)\)} [$path tag] -> clock mark mode]} {
        continue
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set arrival [$path arrival]
      if {abs($arrival) > 1e-6} {
        set latency inf
      } else {
        set latency [expr {($arrival - [[sta::find_clock $clock] time $edge]) * 1e12}]
      }
      set key [list $clock $side]
      if {![dict exists $found $key] || ($side eq "max" && $latency > [dict get $found $key latency])
          || ($side eq "min" && $latency < [dict get $found $key latency])} {
        set cells [expr {$side eq "max" ? [tree_cells $path] : {}}]
        dict set found $key [dict create latency $latency edge $edge mode $mode cells $cells]
      }
    }
    $paths finish
  }
  return $found
}

proc number {value} {
  return [expr {$value eq "inf" ? "inf" : [format %.3f $value]}]
}

# Clock sinks: flops, latches, and the SRAM and tile clock pins
set sink_instances {}
set sink_lines 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set inst [$pin instance]
  set master [[$inst cell] name]
  if {[string match ICG* $master]} {
    continue
  }
  dict set sink_instances [get_full_name $inst] [list $master $inst]
  set latencies [clock_latencies $pin]
  set clocks [lsort -unique [lmap key [dict keys $latencies] {lindex $key 0}]]
  if {![llength $clocks]} {
    puts $output "sink $name $master none"
    incr sink_lines
    continue
  }
  foreach clock $clocks {
    if {![dict exists $latencies [list $clock max]] || ![dict exists $latencies [list $clock min]]} {
      puts $output "sink $name $master none"
      incr sink_lines
      continue
    }
    set late [dict get $latencies [list $clock max]]
    set early [dict get $latencies [list $clock min]]
    puts $output [format "sink %s %s %s %s %s %s %s %s %s" $name $master $clock \
      [number [dict get $late latency]] [number [dict get $early latency]] \
      [number [get_property $pin slew_max_rise]] [dict get $late edge] [dict get $late mode] \
      [join [dict get $late cells] " "]]
    incr sink_lines
  }
}

# Reach over functional data pins
# Each sink instance's outputs are traced through combinational logic to
# timing endpoints, with the scan controls held by the SDC's case analysis.
# Flops and latches capture at D alone, the SRAMs and tiles at every input
# but their clock and scan pins. The tiles' scan_out pins are left out as
# launch points, since they only feed lockup latches and scan ports.
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set scan_ports {scan_in scan_en scan_out}
set launches 0
dict for {name entry} $sink_instances {
  lassign $entry master inst
  set macro [expr {$master in $macro_masters}]
  set outputs {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {!($macro && [regsub {\[.*} [$pin port_name] {}] in $scan_ports)} {
      lappend outputs $pin
    }
  }
  set captures {}
  if {[llength $outputs]} {
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
      if {[$endpoint is_top_level_port]} {
        continue
      }
      set capture [get_full_name [$endpoint instance]]
      if {![dict exists $sink_instances $capture] || [get_property $endpoint is_register_clock]} {
        continue
      }
      set port [regsub {\[.*} [$endpoint port_name] {}]
      set capture_macro [expr {[lindex [dict get $sink_instances $capture] 0] in $macro_masters}]
      if {($capture_macro && $port ni $scan_ports) || (!$capture_macro && $port eq "D")} {
        dict set captures $capture 1
      }
    }
  }
  puts $output "fanout $name [join [dict keys $captures] " "]"
  incr launches
}

puts $output "end $sink_lines $launches"
close $output
puts "skew arrivals: $corner, $sink_lines clock sinks, $launches launch instances"
