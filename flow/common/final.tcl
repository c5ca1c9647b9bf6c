# Final database, netlist and DEF, then the report on extracted parasitics
source flow/common/level.tcl
# The top's final database comes from its timing ECO, the tile's from the route.
load_stage $build/[expr {$level eq "top" ? "5_3_eco" : "5_2_route"}].odb

# Written ahead of the extraction, which drops the router's patches
write_db $build/6_final.odb
write_verilog $build/6_final.v
write_def $build/6_final.def

# The extraction annotates no timing until its SPEF is read back.
extract_parasitics -ext_model_file [asap7_platform]/rcx_patterns.rules
write_spef $build/6_final.spef
# One read for each corner: a single read left the fast corner's hold
# differing from sign-off's.
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
report_stage final
report_clock_skew -corner ss
report_clock_skew -corner ff
