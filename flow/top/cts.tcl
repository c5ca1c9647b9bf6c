# Engine top: clock trees, SRAM clocks, setup repair at SS and hold repair at FF
source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/clock_tree.tcl
source flow/common/hold_cells.tcl
set_thread_count $top_threads

asap7_read_corners {SS FF} $top_vts
read_macro_libs $top_macro_libs
read_db $top_build/3_place.odb
read_sdc $top_func_sdc
source [asap7_platform]/setRC.tcl
set_dont_use $top_dont_use
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set block [ord::get_db_block]
set_wire_rc -clock -layer $top_clock_wire_layer

# SRAM clock pins
# The tree builder would put the SRAMs on the tiles' macro tree, which is
# balanced to the tiles' insertion delay and would clock them far ahead of
# the registers that they talk to. They are taken off before the tree and
# joined to the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm clk]
    dict set sram_clock_pins [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# Placement blockages
# The blockages under the rail stacks are lifted while the tree is built:
# with them the tree builder moved the macro tree's root buffer 150 um east
# to the die's edge, and the ICGs on that tree came 300 ps early (first tree
# of run top-14). The legalization after the tree keeps its buffers out.
set stack_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend stack_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# Clock trees
# The tiles' clock pins carry their insertion delay in their views, so the
# tree builder clocks them early by that delay, and each tile's port flops
# line up with the S3 registers and the candidate buffers outside.
clock_tree_synthesis -root_buf $top_clock_root_buffer -buf_list $top_clock_buffers \
  -sink_clustering_enable -sink_clustering_size $top_clock_cluster_size \
  -sink_clustering_max_diameter $top_clock_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach box $stack_blockages {
  odb::dbBlockage_create $block {*}$box
}

# Each SRAM gets a buffer of its own, fed from the branch net that feeds
# the register-tree leaf nearest its clock pin, so it sits at the leaves'
# depth. Hung straight on a leaf, its 25 fF pin slowed the leaf's other
# sinks past the 60 ps clock slew limit at TT (41 pins up to 159 ps, run
# top-14).
set sram_clock_master [[ord::get_db] findMaster $top_clock_root_buffer]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {name root_net} $sram_clock_pins {
  set iterm [[$block findInst $name] findITerm clk]
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  set best ""
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_${root_net}_regs [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "sram clocks: no leaf of $root_net for $name"
  }
  set branch [[$best findITerm A] getNet]
  set suffix [string map {/ _} $name]
  set buffer [odb::dbInst_create $block $sram_clock_master clkbuf_sram_$suffix]
  set net [odb::dbNet_create $block clknet_sram_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # West of the pin, outside the SRAM's halo; the legalizer takes it from there
  $buffer setLocation [expr {$pin_x - 4 * $site_width}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "sram clocks: %s driven by %s from %s, leaf %.1f um away" $name [$buffer getName] \
    [$branch getName] [expr {$best_distance / 1000.0}]]
}
estimate_parasitics -placement

# Sinks on branch nets
# The tree builder hangs a register far from the others straight on a
# branch net (u_core_reset_sync/settled beside the west edge, 97 um from
# its driver on clknet_1_0_0_core_clk_regs, run top-13), whose long wire then
# slows every buffer input on the net past the slew limit. Every such sink
# moves to the nearest leaf of its register tree; buffers, dummy loads
# and clock gates stay.
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_[0-9]+_(.*_regs)$} [$inst getName] -> tree]} {
    dict lappend leaves $tree $inst
  }
}
foreach net [$block getNets] {
  if {![regexp {^clknet_[0-9_]+_(.*_regs)$} [$net getName] -> tree] || ![dict exists $leaves $tree]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(DFF|SDF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set pin_x [[$iterm getBBox] xCenter]
    set pin_y [[$iterm getBBox] yCenter]
    set best ""
    foreach leaf [dict get $leaves $tree] {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    puts [format "branch sinks: %s/%s from %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$net getName] [[[$best findITerm Y] getNet] getName] [expr {$best_distance / 1000.0}]]
  }
}
estimate_parasitics -placement

trim_delay_chains

detailed_placement
estimate_parasitics -placement
report_clock_skew -corner ss
write_db $top_build/4_1_tree.odb

# Port budgets after the tree
set ::clock_tree_built 1
read_sdc $top_func_sdc
set_propagated_clock [all_clocks]

# Timing repair
# scan_en and scan_mode are freed for the repair, as in placement, so that
# shift paths get hold repair too, and their own paths are cut.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $top_setup_margin -repair_tns 100 -verbose
repair_hold_smallest $top_hold_cells $top_hold_margin $top_setup_margin 1

# Setup again after hold
# The refiner's capture registers sit behind the delay chain of the
# register tree, 23 ps late at SS and 88 ps early at FF against the store
# they feed. Hold repair buffers them even with the setup margin given,
# and the long paths from the same pins then missed setup by 40 ps
# (run top-18). A second setup pass brings their logic up to SLVT.
repair_timing -setup -setup_margin $top_setup_margin -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {capacitance slew fanout} > $top_build/timing_paths_cts.txt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  >> $top_build/timing_paths_cts.txt

write_db $top_build/4_cts.odb
