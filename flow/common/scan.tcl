# Scan insertion on the database: flop swap, chain order by location, stitch

# Scan twin of an ASAP7 flop master, or "" when it has none
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_\w+)$} $master_name -> rest]} {
    return SDFH$rest
  }
  if {[regexp {^DFFLQN(x[0-9]+_ASAP7_75t_\w+)$} $master_name -> rest]} {
    return SDFL$rest
  }
  return ""
}

# Replace every flop by its scan twin under the same name. The twins have
# only QN, like the flops they replace, so D, CLK and QN keep their nets and
# SE goes to the enable net. SI is left open for scan_link. The swap must
# come before placement, since the resizer fails on a cell removed after it
# has seen its pins.
proc scan_swap {enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
      continue
    }
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} {
      error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan_swap: $twin_name is not loaded"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

proc scan_is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_is_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_output {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q]
  }
  return $pin
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One pass over a set of flops, row by row (rows of row_height dbu),
# changing direction in every row. Rows are walked upwards, or downwards
# with descending set.
proc scan_serpentine {flops row_height descending} {
  set keyed {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    set row [expr {$y / $row_height}]
    if {$descending} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Split the flops into count chains of nearly equal length. Each chain
# covers a vertical strip of the block: it walks up the strip's west half
# and down its east half, so both of its ends lie at the south edge, where
# the scan pins are. A flop in never_last is kept off a chain's end.
proc scan_partition {flops count row_height {never_last {}}} {
  set by_x {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    lappend by_x [list $x $y [$inst getName] $inst]
  }
  set by_x [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $by_x]]]

  set total [llength $by_x]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count)}]
    set strip [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length

    set half [expr {($length + 1) / 2}]
    set west {}
    set east {}
    foreach entry [lrange $strip 0 [expr {$half - 1}]] {
      lappend west [lindex $entry 3]
    }
    foreach entry [lrange $strip $half end] {
      lappend east [lindex $entry 3]
    }
    set order [concat [scan_serpentine $west $row_height 0] [scan_serpentine $east $row_height 1]]

    set last [expr {[llength $order] - 1}]
    if {$last >= 0 && [[lindex $order $last] getName] in $never_last} {
      for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        if {[[lindex $order $other] getName] ni $never_last} {
          set held [lindex $order $other]
          lset order $other [lindex $order $last]
          lset order $last $held
          break
        }
      }
      if {$other < 0} {
        error "scan_partition: chain $chain has no flop that may end it"
      }
    }
    lappend chains $order
  }
  return $chains
}

# Connect source_net to SI of the first flop, each output to the next SI,
# and the last output to the block terminal sink, which must be free.
proc scan_link {flops source_net sink} {
  set net $source_net
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net

    set output [scan_output $inst]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set block [ord::get_db_block]
      set net [odb::dbNet_create $block [$block makeNewNetName]]
      $output connect $net
    }
  }

  if {[$sink getNet] ne "NULL"} {
    error "scan_link: [$sink getName] is still connected"
  }
  $sink connect $net
  return $net
}

# Free the scan outputs, which the RTL ties low, and remove the tie cells
# that this leaves without loads. This must come before placement: the
# resizer keeps the pins it has seen, and fails on a cell removed later.
proc scan_release_outputs {out_port} {
  set block [ord::get_db_block]
  set released 0
  foreach bterm [$block getBTerms] {
    if {![string match "$out_port\\\[*" [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $bterm disconnect
    incr released
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] == 0} {
      odb::dbNet_destroy $net
    } elseif {[llength $pins] == 1 && [string match TIE* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $pins 0] getInst]
      odb::dbNet_destroy $net
    } elseif {[$block findBTerm [$net getName]] ne "NULL"} {
      # A tie net shared with other constants keeps the port's name, and a
      # written netlist would join it to the port again.
      $net rename [$block makeNewNetName]
    }
  }
  return $released
}

# Stitch chain k from scan_in[k] to scan_out[k]
proc scan_stitch {chains in_port out_port} {
  set block [ord::get_db_block]
  set index 0
  foreach chain $chains {
    set source [$block findBTerm "$in_port\[$index\]"]
    set sink [$block findBTerm "$out_port\[$index\]"]
    if {$source eq "NULL" || $sink eq "NULL"} {
      error "scan_stitch: no port $in_port\[$index\] or $out_port\[$index\]"
    }
    set source_net [$source getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "$in_port\[$index\]"]
      $source connect $source_net
    }
    scan_link $chain $source_net $sink
    incr index
  }
}

proc scan_write_chains {chains file_name} {
  set file [open $file_name w]
  set index 0
  foreach chain $chains {
    puts $file "chain $index [llength $chain]"
    foreach inst $chain {
      puts $file "  [$inst getName]"
    }
    incr index
  }
  close $file
}

# Chains as written by scan_write_chains, as lists of instances
proc scan_read_chains {file_name} {
  set block [ord::get_db_block]
  set chains {}
  set file [open $file_name]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain } $line]} {
      lappend chains {}
    } elseif {[string trim $line] ne ""} {
      set inst [$block findInst [string trim $line]]
      if {$inst eq "NULL"} {
        error "scan_read_chains: no instance [string trim $line]"
      }
      lset chains end [concat [lindex $chains end] [list $inst]]
    }
  }
  close $file
  return $chains
}

# Reorder each chain, its two ends kept, by clock leaf. The flops on one
# leaf net follow each other, so that the shift paths between them see only
# the leaf wire as uncommon clock path. Across leaves the chain goes from
# late to early arrival: the next leaf is the nearest one whose mean early
# arrival lies within window (ps) of the latest leaf still to be walked.
# Only the SI pins are reconnected.
proc scan_reorder_by_leaf {chains window row_height} {
  set reordered {}
  foreach chain $chains {
    set leaves {}
    foreach inst [lrange $chain 1 end-1] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }

    set keyed {}
    dict for {leaf flops} $leaves {
      set arrival 0.0
      set x 0
      set y 0
      foreach inst $flops {
        set arrival [expr {$arrival + [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]}]
        lassign [scan_center $inst] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
      }
      set count [llength $flops]
      lappend keyed [list [expr {$arrival / $count}] [expr {$x / $count}] [expr {$y / $count}] $leaf]
    }
    set remaining [lsort -real -decreasing -index 0 [lsort -index 3 $keyed]]

    set order [list [lindex $chain 0]]
    while {[llength $remaining]} {
      lassign [scan_center [lindex $order end]] last_x last_y
      set latest [lindex $remaining 0 0]
      set best 0
      set best_distance {}
      for {set index 0} {$index < [llength $remaining]} {incr index} {
        lassign [lindex $remaining $index] arrival x y
        if {$arrival < $latest - $window} {
          break
        }
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set flops [dict get $leaves [lindex $remaining $best 3]]
      set remaining [lreplace $remaining $best $best]

      # Enter the leaf at whichever end of its walk lies nearer
      set upward [scan_serpentine $flops $row_height 0]
      set downward [scan_serpentine $flops $row_height 1]
      lassign [scan_center [lindex $upward 0]] up_x up_y
      lassign [scan_center [lindex $downward 0]] down_x down_y
      if {abs($up_x - $last_x) + abs($up_y - $last_y) <= abs($down_x - $last_x) + abs($down_y - $last_y)} {
        lappend order {*}$upward
      } else {
        lappend order {*}$downward
      }
    }
    lappend order [lindex $chain end]

    for {set index 1} {$index < [llength $order]} {incr index} {
      set scan_input [[lindex $order $index] findITerm SI]
      $scan_input disconnect
      $scan_input connect [[scan_output [lindex $order [expr {$index - 1}]]] getNet]
    }
    lappend reordered $order
  }
  return $reordered
}
