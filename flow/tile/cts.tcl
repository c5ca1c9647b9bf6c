# Correlator tile: clock tree, setup repair at SS and hold repair at FF
source flow/tile/settings.tcl
source flow/common/libraries.tcl
source flow/common/clock_tree.tcl
source flow/common/scan.tcl
source flow/common/hold_cells.tcl
set_thread_count $tile_threads

asap7_read_corners {SS FF} $tile_vts
read_db $tile_build/3_place.odb
read_sdc $tile_func_sdc
source [asap7_platform]/setRC.tcl
set_dont_use $tile_dont_use
set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers
set block [ord::get_db_block]

# Clock wires
# The tree is routed on M4 and M5, whose resistance is well under the
# platform's default clock estimate of 51 ohm/um.
set_wire_rc -clock -layer $tile_clock_wire_layer

# Clock tree
# The entry gate, the unit gates below it and the flops under each gate all
# get their own subtrees. The tree builder balances the gated branches
# against the ungated configuration flops.
clock_tree_synthesis -root_buf $tile_clock_root_buffer -buf_list $tile_clock_buffers \
  -sink_clustering_enable -sink_clustering_size $tile_clock_cluster_size \
  -sink_clustering_max_diameter $tile_clock_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay chains
# The tree builder balances the ungated register trees against the gated
# branches with chains of delay buffers, and overshoots: the port and
# configuration flops came out 50 ps later than the mean flop (run
# tile-08). Each chain is shortened until the flops behind it sit within
# half a buffer of the mean.
trim_delay_chains

detailed_placement
estimate_parasitics -placement
report_clock_skew -corner ss

# Scan order by clock leaf
# Neighbours on a chain by location often sit under different gates, and
# the shift paths then took some 2,300 hold buffers (run tile-08). Ordered
# by arrival alone, most neighbours still hang on different leaves, and
# the early-late derate on their uncommon clock paths (about 15 ps at FF)
# took 1,776 of them (run tile-18). Each chain now walks its flops leaf by
# leaf, from late to early clock.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set chains [scan_reorder_by_leaf [scan_read_chains $tile_build/scan_chains.txt] $tile_scan_window $row_height]
scan_write_chains $chains $tile_build/scan_chains_cts.txt
estimate_parasitics -placement
write_db $tile_build/4_1_tree.odb

# Port budgets after the tree
# The SDC is read again, so that the port delays count from the mean
# arrival at the flops that the tree now gives.
set ::clock_tree_built 1
read_sdc $tile_func_sdc
set_propagated_clock [all_clocks]

# Timing repair
# scan_en is freed, so that the shift paths from each QN to the next scan
# input get their hold repair too, and its own paths are cut, since it is a
# constant in every mode. Hold is repaired with a margin for the few
# picoseconds that a tile loses when it is timed flat inside the top.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $tile_setup_margin -repair_tns 100 -verbose
repair_hold_smallest $tile_hold_cells $tile_hold_margin $tile_setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# Report at SS (setup) and FF (hold) in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} > $tile_build/timing_paths_cts.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  >> $tile_build/timing_paths_cts.txt

write_db $tile_build/4_cts.odb
