# Leakage of the engine's standard cells at one corner, in a session of its own
source flow/common/libraries.tcl

foreach lib [asap7_libs $::env(POWER_LEAKAGE_CORNER) {LVT SLVT}] {
  read_liberty $lib
}
foreach sram {fakeram7_256x32 fakeram_256x64} {
  read_liberty [asap7_platform]/lib/NLDM/$sram.lib
}

read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design cse_top
read_sdc $::env(POWER_SDC)
set tiles [get_cells -filter "ref_name == cse_tile" *]
if {[llength $tiles] != 8} {
  error "leakage: [llength $tiles] tile instances, 8 expected"
}

# State-dependent leakage follows the full load's signal probabilities
read_saif -scope $::env(POWER_SAIF_SCOPE) $::env(POWER_SAIF)
report_power -digits 6 -format json > $::env(POWER_REPORT).json
report_power -digits 6 -format json -instances $tiles > $::env(POWER_REPORT).tiles.json
