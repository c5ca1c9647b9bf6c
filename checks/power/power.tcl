# Standard-cell power of one load at TT, from a gate-level SAIF window
source flow/common/libraries.tcl

# Libraries: the flow's Vts at the power corner, and the SRAMs for linking
foreach lib [asap7_libs TT {LVT SLVT}] {
  read_liberty $lib
}
foreach sram {fakeram7_256x32 fakeram_256x64} {
  read_liberty [asap7_platform]/lib/NLDM/$sram.lib
}

# Netlists: the tile's in every place
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design cse_top
read_sdc $::env(POWER_SDC)

# Parasitics: the top's, then the tile's under each instance
set tiles [get_cells -filter "ref_name == cse_tile" *]
if {[llength $tiles] != 8} {
  error "power: [llength $tiles] tile instances, 8 expected"
}
read_spef $::env(POWER_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts -nonewline $annotation

# Loads of each driver without parasitics: one without a load draws no
# wire power, one with a load fails the evaluation.
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set listing 1
    continue
  }
  if {!$listing || [string trim $line] eq ""} {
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
  puts "power: unannotated driver $name loads $loads"
}

# Activity
read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_SAIF)
report_activity_annotation -report_unannotated

# Power
report_power -digits 6
report_power -digits 6 -format json > $::env(POWER_REPORT).json
report_power -digits 6 -format json -instances $tiles > $::env(POWER_REPORT).tiles.json
