# Extraction of the routed database for the timing ECO
source flow/common/level.tcl
load_stage $build/5_2_route.odb
extract_parasitics -ext_model_file [asap7_platform]/rcx_patterns.rules
write_spef $build/5_2_route.spef
