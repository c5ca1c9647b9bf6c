# Engine Liberty for one corner, from the routed top and the tile's view of the same corner
source flow/top/settings.tcl
source flow/common/libraries.tcl
set_thread_count $top_threads

set corner $::env(HANDOFF_CORNER)
set suffix [string tolower $corner]

# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, so each corner has a session of its own.
asap7_read_libs $corner $top_vts
foreach lib [dict get $top_macro_libs $corner] {
  read_liberty $lib
}
read_db $top_build/6_final.odb

# The SDC leaves out the port drivers for the views.
set ::top_timing_view 1
set ::clock_tree_built 1
read_sdc $top_func_sdc
source [asap7_platform]/setRC.tcl
set_propagated_clock [all_clocks]

# write_timing_model sets the port loads aside, but a load set after the
# parasitics were read stays in their delays, and the tables then count it
# twice (27 ps at 10 fF in a session that read the SPEF ahead of the SDC).
# The loads are cleared here and the parasitics read after them.
set_load 0 [all_outputs]
read_spef $top_build/6_final.spef
report_parasitic_annotation

write_timing_model -library_name ${top_design}_$suffix -cell_name $top_design $::env(HANDOFF_LIBERTY)
