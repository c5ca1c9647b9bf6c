# Level settings under common names: LEVEL is tile or top
set level $::env(LEVEL)
source flow/$level/settings.tcl
foreach name {design threads build func_sdc vts dont_use signal_layers clock_layers max_routing_layer
              clock_wire_layer setup_margin hold_margin hold_cells layer_adjustments macro_libs} {
  set $name [set ${level}_$name]
}
source flow/common/libraries.tcl
source flow/common/hold_cells.tcl
set_thread_count $threads

# Views at the slow and fast corners, the database and the functional SDC
# once the tree is built
proc load_stage {database} {
  global vts macro_libs func_sdc dont_use signal_layers clock_layers clock_wire_layer
  asap7_read_corners {SS FF} $vts
  read_macro_libs $macro_libs
  read_db $database
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  source [asap7_platform]/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Timing at SS (setup) and FF (hold) in functional mode
proc report_stage {stage} {
  global build
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
    -fields {capacitance slew fanout} > $build/timing_paths_$stage.txt
  report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
    >> $build/timing_paths_$stage.txt
}
