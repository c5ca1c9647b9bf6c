# Engine top: cell mirroring after the tree stage, and its timing report
#
# optimize_mirroring visits its candidates in the order of the nets' places
# in memory. After the tree stage's edits in a multi-threaded session that
# order changed from run to run, and so did the count (17,644 to 17,646 from
# equal databases, run top-17). Read fresh, the nets lie in the database's
# order, and the step repeats.
source flow/top/settings.tcl
source flow/common/libraries.tcl
set_thread_count $top_threads

asap7_read_corners {SS FF} $top_vts
read_macro_libs $top_macro_libs
read_db $top_build/4_2_repaired.odb
set ::clock_tree_built 1
read_sdc $top_func_sdc
set_propagated_clock [all_clocks]
source [asap7_platform]/setRC.tcl
set_wire_rc -clock -layer $top_clock_wire_layer
set_dont_use $top_dont_use
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -corner ss
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} > $top_build/timing_paths_cts.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  >> $top_build/timing_paths_cts.txt

write_db $top_build/4_cts.odb
