# Mode SDC for integration, resolved on the routed top at SS and FF
source flow/top/settings.tcl
source flow/common/libraries.tcl
set_thread_count $top_threads

asap7_read_corners {SS FF} $top_vts
read_macro_libs $top_macro_libs
read_db $top_build/6_final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $top_build/6_final.spef
}

# The port budgets name the register nearest the mean clock arrival as
# their reference pin, so they are written out as plain SDC, without the
# procedures that chose it.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
