# Port arcs of the engine measured flat, as write_timing_model measures them, one corner a session
source flow/common/libraries.tcl

set corner $::env(ARCS_CORNER)
set top_netlist $::env(ARCS_TOP_NETLIST)
set tile_netlist $::env(ARCS_TILE_NETLIST)
set top_spef $::env(ARCS_TOP_SPEF)
set tile_spef $::env(ARCS_TILE_SPEF)
set sdc $::env(ARCS_SDC)

foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc] {
  if {![file exists $file]} {
    error "port arcs: no file $file"
  }
}

# Libraries of the corner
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
  error "port arcs: [llength $tiles] tile instances, expected 8"
}
set tile_names [lmap tile $tiles {get_full_name $tile}]

read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}
report_parasitic_annotation

# The same constraints as the engine's Liberty: no port drivers, propagated
# clocks, and no derates, since write_timing_model sets them aside as well.
set ::top_timing_view 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# Where a path runs: through a tile, whose figure the Liberty takes from the
# tile's abstract, or through an SRAM, whose model is typical only
set sram_instances {}
proc path_via {path} {
  global tile_names
  set via {}
  foreach pin [$path pins] {
    set name [get_full_name $pin]
    set instance [lindex [split $name /] 0]
    if {$instance in $tile_names && "tile" ni $via} {
      lappend via tile
    }
    if {![dict exists $::sram_instances $instance]} {
      set cell [get_cells -quiet $instance]
      dict set ::sram_instances $instance [expr {$cell ne "" && [string match fakeram* [get_property $cell ref_name]]}]
    }
    if {[dict get $::sram_instances $instance] && "sram" ni $via} {
      lappend via sram
    }
  }
  if {$via eq ""} {
    return top
  }
  return [join $via +]
}

proc edge_name {mark} {
  return [dict get {^ rise v fall} $mark]
}

set groups {smp_valid smp_data[*] smp_last smp_ready res_valid res_data[*] res_last res_ready
            afc_valid afc_data[*] afc_ready scan_in[*] scan_out[*] scan_en scan_mode}
set ports [get_ports $groups]
puts "port arcs: $corner, [llength $ports] ports"
foreach port $ports {
  puts "PORT [get_full_name $port]"
}

# Setup and hold at each input: the data delay from the port less the
# capture clock's latency, plus the check's own margin (hold: the reverse),
# worst over every capture register and for each clock edge.
foreach port $ports {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set port_name [get_full_name $port]
  foreach check {max min} {
    foreach data_edge {rise fall} {
      set worst {}
      set ends [find_timing_paths -${data_edge}_from $port -path_delay $check -group_path_count 100000 \
        -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_output_delay] || [$end is_unconstrained]} {
          continue
        }
        set clock_edge [$end target_clk_edge]
        if {$clock_edge eq "NULL"} {
          continue
        }
        set path [$end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {$check eq "max"} {
          set value [expr {$data - $latency + [$end margin]}]
        } else {
          set value [expr {$latency - $data + [$end margin]}]
        }
        set key "[get_name [$clock_edge clock]] [edge_name [$clock_edge transition]]"
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $value [path_via $path] [get_full_name [$end pin]]]
        }
      }
      dict for {key found} $worst {
        lassign $found value via point
        puts "ARC [dict get {max setup min hold} $check] $port_name $key $data_edge [ps $value] $via $point"
      }
    }
  }
}

# Clock to output: the latest arrival at each output after the launching
# clock edge, with the load that the SDC gives the port
foreach port $ports {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  set port_name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  puts "LOAD $port_name [format %.3f [expr {$load * 1e15}]]"
  foreach data_edge {rise fall} {
    set worst {}
    set ends [find_timing_paths -${data_edge}_to $port -path_delay max -group_path_count 10 -endpoint_path_count 10]
    foreach end $ends {
      set path [$end path]
      set start [$path start_path]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
        continue
      }
      set value [$end data_arrival_time]
      set key "$clock [edge_name $mark]"
      if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value [path_via $path] [get_full_name [$start pin]]]
      }
    }
    dict for {key found} $worst {
      lassign $found value via point
      puts "ARC clock_to_output $port_name $key $data_edge [ps $value] $via $point"
    }
  }
}
puts "port arcs: done"
