# Global routing with design and timing repair on its parasitics
source flow/common/level.tcl
load_stage $build/4_cts.odb

# Clock nets
# The tree's double-spacing rule on its upper nets stopped incremental
# routing with GRT-0183 (heap underflow on a gated clock net), so the
# clock routes without it.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Routing resources
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_start

# Repair on routed parasitics
# scan_en is freed for the repair as in the tree stage, so that shift
# paths keep their hold repair, and its own paths are cut. The top's slew
# gets a margin: three pins that met 320 ps here read 323 ps once routed
# and extracted (run top-14).
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_design -slew_margin [dict get {tile 0 top 10} $level] -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_hold_smallest $hold_cells $hold_margin $setup_margin [expr {$level eq "top"}]
if {$level eq "top"} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_timing.rpt

# Antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_stage grt
write_db $build/5_1_grt.odb
