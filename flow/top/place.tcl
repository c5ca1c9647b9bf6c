# Engine top: placement, scan chains, repair and the SS timing report
source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/scan.tcl
set_thread_count $top_threads

asap7_read_libs SS $top_vts
foreach sram $top_srams {
  read_liberty [asap7_platform]/lib/NLDM/$sram.lib
}
if {[file exists [dict get $top_tile_libs SS]]} {
  read_liberty [dict get $top_tile_libs SS]
}
read_db $top_build/2_floorplan.odb
read_sdc $top_func_sdc
source [asap7_platform]/setRC.tcl
set_dont_use $top_dont_use
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
set block [ord::get_db_block]

# scan_en is held by case analysis in both modes, and repair leaves a
# constant net alone. The flow frees it, so that its net gets buffers, and
# cuts its paths, which no mode times.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Input buffers
# Synthesis buffers go first, as the placer sizes its own. scan_mode is held
# by case analysis, which buffer_ports skips, so it gets its buffer by hand.
# The fabric chain's input and the outputs are buffered once the scan chains
# have reached their ports.
remove_buffers
buffer_ports -inputs
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[[$block findBTerm scan_mode] getNet] getName] \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered
# scan_out[16], the fabric chain's end, is tied low in the RTL and freed
# here. The core chains' scan_out pins keep their end registers.
set fabric_out [$block findBTerm "scan_out\[16\]"]
set tie_net [$fabric_out getNet]
$fabric_out disconnect
if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
  odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
  odb::dbNet_destroy $tie_net
} elseif {[$tie_net getName] eq [$fabric_out getName]} {
  $tie_net rename [$block makeNewNetName]
}

# Chain ends
# The RTL carries the tiles' lockup latches and one end register a core
# chain (chain_end). Core chain k starts at the lockup latch after its row's
# last tile (tile 3 for the north row, 7 for the south) and ends at
# chain_end[k]; the top's own core flops go in between.
set row_ends {}
set chain_ends {}
for {set chain 0} {$chain < 16} {incr chain} {
  set tile [expr {$chain < 8 ? 3 : 7}]
  set latch_name "g_scan\\\[[expr {8 * $tile + $chain % 8}]\\\].u_scan_lockup/u_latch"
  set latch [$block findInst $latch_name]
  if {$latch eq "NULL"} {
    error "scan: no lockup latch $latch_name"
  }
  dict set row_ends $chain [[$latch findITerm Q] getNet]
}
foreach inst [$block getInsts] {
  if {[regexp {^chain_end\\\[([0-9]+)\\\]} [$inst getName] -> chain]} {
    dict set chain_ends $chain $inst
  }
}
if {[dict size $chain_ends] != 16} {
  error "scan: [dict size $chain_ends] chain end registers, expected 16"
}

# Global placement
global_placement -timing_driven -routability_driven -density $top_place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $top_build/3_1_global_place.odb

# The chain end registers are the core clock's port registers. They go
# together at the west end of the core clock's registers, level with the
# scan_out pins, so the clock tree gives them one leaf of ordinary latency.
# Beside the pins, 30 um further west, they drew a branch of their own that
# delayed the whole register tree by about 200 ps (first try of run top-14).
set core_box [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach chain [dict keys $chain_ends] {
  set end [dict get $chain_ends $chain]
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  $end setLocation [expr {[$core_box xMin] + round($top_chain_end_x * $dbu) + ($chain % 2) * 2 * $dbu}] [$pin_box yMin]
}

# SDFHx1 has only QN, so synthesis put an inverter between each end register
# and its scan_out pin, and timing-driven global placement buffered that
# path where the register first stood, up to 220 um east of the pins. Repair
# then strung more buffers out and back (run top-15: 1,056 ps from the clock
# pin to scan_out[0] at SS, 26 ps over the port budget in flat timing). The
# placement buffers go, and the inverter moves halfway between its register
# and the pin.
foreach chain [dict keys $chain_ends] {
  set end [dict get $chain_ends $chain]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set end_nets [lmap iterm [$end getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {[$iterm getNet] getName} else {continue}
  }]
  set path {}
  set net [$port getNet]
  while {[$net getName] ni $end_nets} {
    set drivers [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {set iterm} else {continue}
    }]
    set inputs {}
    if {[llength $drivers] == 1} {
      set cell [[lindex $drivers 0] getInst]
      set inputs [lmap iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else {continue}
      }]
    }
    if {[llength $inputs] != 1 || [llength $path] >= 8} {
      error "scan: scan_out\[$chain\] is not driven through a chain of one-input cells from [$end getName]"
    }
    lappend path [$cell getName]
    set net [[lindex $inputs 0] getNet]
  }
  set buffers [lmap name $path {
    if {[string match BUF* [[[$block findInst $name] getMaster] getName]]} {set name} else {continue}
  }]
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  foreach name $path {
    set cell [$block findInst $name]
    if {$cell ne "NULL"} {
      $cell setLocation [expr {[$core_box xMin] + round($top_chain_end_x / 2 * $dbu)}] [$pin_box yMin]
    }
  }
}

# Scan chains
# Chains 0 to 15 continue from the row ends through the top's core flops,
# in sixteen horizontal bands of the spine, the north row's chains in the
# upper eight. Each band is walked from east to west, towards scan_out on
# the west edge. The fabric flops form chain 16 on their own. Synchronizer
# first stages and flops that drive a port are kept off the chain ends.
set core_flops {}
set fabric_flops {}
set chain_end_names [lmap inst [dict values $chain_ends] {$inst getName}]
foreach inst [scan_flops] {
  if {[$inst getName] in $chain_end_names} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set clocks [get_property -quiet [get_pins -of_objects $cell -filter "is_clock"] clocks]
  set domain [lsort -unique [lmap clock $clocks {get_name $clock}]]
  if {$domain eq "core_clk"} {
    lappend core_flops $inst
  } elseif {$domain eq "fab_clk"} {
    lappend fabric_flops $inst
  } else {
    error "scan: [$inst getName] is clocked by '$domain'"
  }
}

set never_last {}
foreach inst [concat $core_flops $fabric_flops] {
  set net [[scan_output $inst] getNet]
  if {[string match */capture* [$inst getName]] || ($net ne "NULL" && [llength [$net getBTerms]] > 0)} {
    lappend never_last [$inst getName]
  }
}

proc keep_off_end {order never_last} {
  set last [expr {[llength $order] - 1}]
  for {set other $last} {$other >= 0} {incr other -1} {
    if {[[lindex $order $other] getName] ni $never_last} {
      break
    }
  }
  if {$other < 0} {
    error "scan: a chain has no flop that may end it"
  }
  set held [lindex $order $other]
  lset order $other [lindex $order $last]
  lset order $last $held
  return $order
}

set by_height {}
foreach inst $core_flops {
  lassign [scan_center $inst] x y
  lappend by_height [list $y $x [$inst getName] $inst]
}
set by_height [lsort -integer -decreasing -index 0 [lsort -integer -decreasing -index 1 [lsort -index 2 $by_height]]]
set chains {}
set start 0
set total [llength $by_height]
for {set chain 0} {$chain < 16} {incr chain} {
  set length [expr {$total / 16 + ($chain < $total % 16)}]
  set band [lrange $by_height $start [expr {$start + $length - 1}]]
  incr start $length
  set order [lmap entry [lsort -integer -decreasing -index 1 $band] {lindex $entry 3}]
  set order [keep_off_end $order $never_last]
  set end [dict get $chain_ends $chain]
  scan_link $order [dict get $row_ends $chain] [$end findITerm SI]
  lappend chains [concat $order [list $end]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set order [lindex [scan_partition $fabric_flops 1 $row_height $never_last] 0]
set fabric_in [$block findBTerm "scan_in\[16\]"]
if {[$fabric_in getNet] eq "NULL"} {
  $fabric_in connect [odb::dbNet_create $block "scan_in\[16\]"]
}
scan_link $order [$fabric_in getNet] [$block findBTerm "scan_out\[16\]"]
lappend chains $order
scan_write_chains $chains $top_build/scan_chains.txt
puts "scan: [llength $core_flops] core and [llength $fabric_flops] fabric flops in chains of [join [lmap chain $chains {llength $chain}] {, }]"

# Port buffers after stitching
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$fabric_in getNet] getName] \
  -buffer_name scan_in_16_buffer -net_name scan_in_16_buffered
buffer_ports -outputs

# Design repair and legal placement
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# Timing at SS, parasitics estimated from placement
# Clocks stay ideal: there is no tree yet.
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {capacitance slew fanout} > $top_build/timing_paths.txt

write_db $top_build/3_place.odb
write_verilog $top_build/3_place.v
