# Engine top: clock trees, SRAM clocks, setup repair at SS and hold repair at FF
source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/clock_tree.tcl
source flow/top/clock_groups.tcl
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

# Tile branch
# The tiles' clock pins go on a branch of their own from the port. With the
# tiles in the registers' tree, the tree builder put every clock gate in the
# tiles' subtree and gave each branch its own chain of delay buffers to
# match the tiles' 353 ps of insertion delay, and the free registers one
# more chain of 16: the groups behind the gates came out 590 to 755 ps at
# SS (run top-19). The registers' branch now gets one chain, below.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_master [[ord::get_db] findMaster $top_clock_root_buffer]
set root_net [$block findNet core_clk]
set branches {}
foreach branch {tiles top} {
  set buffer [odb::dbInst_create $block $root_master clkbuf_$branch]
  set net [odb::dbNet_create $block core_clk_$branch]
  $net setSigType CLOCK
  $buffer setLocation [expr {[$port_box xMax] + 2000}] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  dict set branches $branch [list $buffer $net]
}
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isOutputSignal] || [string match clkbuf_* [[$iterm getInst] getName]]} {
    continue
  }
  set branch [expr {[$master getName] eq "cse_tile" ? "tiles" : "top"}]
  $iterm disconnect
  $iterm connect [lindex [dict get $branches $branch] 1]
}
dict for {branch parts} $branches {
  lassign $parts buffer net
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
}

# Clock trees
# Built without the sinks' insertion delay, so that the gates are sinks of
# the same tree as the free registers, and balanced by groups afterwards.
# The nets are named, the two branches and every gate's output: from the
# port net the tree builder made a tree of its own for the two branch
# buffers and left one of them without its input.
set tree_nets [list core_clk_top core_clk_tiles fab_clk]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $top_clock_root_buffer -buf_list $top_clock_buffers \
  -sink_clustering_enable -sink_clustering_size $top_clock_cluster_size \
  -sink_clustering_max_diameter $top_clock_cluster_diameter -repair_clock_nets -no_insertion_delay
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
    if {![string match clkbuf_leaf_*_${root_net}_top [$inst getName]]} {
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
  if {[regexp {^clkbuf_leaf_[0-9]+_(core_clk_top|fab_clk)$} [$inst getName] -> tree]} {
    dict lappend leaves $tree $inst
  }
}
foreach net [$block getNets] {
  if {![regexp {^clknet_[0-9_]+_(core_clk_top|fab_clk)$} [$net getName] -> tree] || ![dict exists $leaves $tree]} {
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

# Tile clock drivers
# Each tile's clock pin gets a buffer of its own, just outside the tile in
# the spine. Driven straight from the tiles' branch tree, whose leaves span
# two columns, the pins read 85 to 143 ps of clock slew at TT (limit 60 ps)
# on the first routed top-19.
set die_centre_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set dbu [$block getDbUnitsPerMicron]
set tile_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cse_tile"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  set offset [expr {$pin_y > $die_centre_y ? -3 * $dbu : 3 * $dbu}]
  insert_buffer -buffer_cell $top_clock_root_buffer -load_pins [get_pins [$inst getName]/core_clk] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y + $offset) / $dbu}]] \
    -buffer_name clkbuf_tile -net_name clknet_tile
  [$iterm getNet] setSigType CLOCK
  puts "tile clocks: [$inst getName] driven by [[[[$iterm getNet] getFirstOutput] getInst] getName]"
  dict lappend tile_columns [expr {$pin_x / (10 * $dbu)}] [[[$iterm getNet] getFirstOutput] getInst]
}

# The two tiles of a column, north and south of the spine, share one more
# buffer on the spine's centre line: the branch tree's leaves span two
# columns, and four tile buffers on one leaf read 68 to 87 ps of slew at SS.
dict for {column buffers} $tile_columns {
  set first [[lindex $buffers 0] findITerm A]
  set x [[$first getBBox] xCenter]
  insert_buffer -buffer_cell $top_clock_root_buffer -net [get_nets [[$first getNet] getName]] \
    -load_pins [lmap buffer $buffers {get_pins [$buffer getName]/A}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($die_centre_y) / $dbu}]] \
    -buffer_name clkbuf_column -net_name clknet_column
  [$first getNet] setSigType CLOCK
}
estimate_parasitics -placement

# Groups and the tiles' insertion delay
# Every gate's group and every leaf of free registers is brought to a
# common arrival at SS. The registers' branch then gets one chain of delay
# buffers at its top, so that they arrive with the tiles' own registers,
# the tiles' clock pins plus their views' insertion delay.
set pad_buffer BUFx4_ASAP7_75t_L
set pad_delay [balance_clock_groups core_clk core_clk_top $pad_buffer 20.0 5]
balance_clock_groups fab_clk fab_clk $pad_buffer $pad_delay 3
set tile_insertion [view_insertion_delay [dict get $top_tile_libs SS] core_clk]
for {set round 1} {$round <= 3} {incr round} {
  set tile_arrival 0.0
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == cse_tile" *] -filter "name == core_clk"]
  foreach pin $tile_pins {
    set tile_arrival [expr {$tile_arrival + [get_property $pin arrival_max_rise] / [llength $tile_pins]}]
  }
  set register_arrival [register_clock_mean core_clk]
  set gap [expr {$tile_arrival + $tile_insertion - $register_arrival}]
  set count [expr {int(round(abs($gap) / $pad_delay))}]
  puts [format "clock branches: tiles %.1f + %.1f ps, registers %.1f ps, %d buffers on the %s branch" \
    $tile_arrival $tile_insertion $register_arrival $count [expr {$gap > 0 ? "registers'" : "tiles'"}]]
  if {$count == 0 || $round == 3} {
    break
  }
  set branch [expr {$gap > 0 ? "top" : "tiles"}]
  pad_clock_pins [list [[lindex [dict get $branches $branch] 0] findITerm A]] $count $pad_buffer
  estimate_parasitics -placement
}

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
# Hold repair buffers a stem that a long path shares with a short one even
# with the setup margin given (the refiner's capture registers in run
# top-18, 40 ps of setup lost), so a second setup pass follows it.
repair_timing -setup -setup_margin $top_setup_margin -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

# Mirroring follows in a session of its own (flow/top/mirror.tcl).
write_db $top_build/4_2_repaired.odb
