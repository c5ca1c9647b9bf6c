# Clock groups of the top's tree: the registers behind each clock gate, and
# the free registers of each leaf buffer, with their mean arrival at SS

proc clock_pin_of {inst} {
  foreach name {CLK clk} {
    if {![catch {$inst findITerm $name} iterm] && $iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The gate above a sink, or NULL for a free register
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Groups of the sinks on one clock, by name: the pins that enter the group
# from the tree, and the pins whose arrival is the group's. A gate's group
# enters at the gate. Free registers form one group for each net that
# clocks them. An SRAM's clock pin has no arrival of its own in the timer,
# so its buffer's output stands for it.
proc clock_groups {clock} {
  set groups [dict create]
  set free [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [clock_pin_of $inst]
    set gate [clock_gate_above $iterm]
    if {$gate ne "NULL"} {
      set name [$gate getName]
      if {![dict exists $groups $name]} {
        dict set groups $name [dict create entries [list [$gate findITerm CLK]] sinks {}]
      }
      dict update groups $name group {
        dict lappend group sinks $iterm
      }
    } else {
      dict lappend free [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net iterms} $free {
    set name [lindex [lsort [lmap iterm $iterms {[$iterm getInst] getName}]] 0]
    dict set groups $name [dict create entries $iterms sinks $iterms]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_sram_* [$inst getName]]
        && $clock in [lmap found [get_property [iterm_pin [$inst findITerm Y]] clocks] {get_name $found}]} {
      dict set groups [$inst getName] [dict create entries [list [$inst findITerm A]] sinks [list [$inst findITerm Y]]]
    }
  }
  return $groups
}

proc group_mean {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set pin [iterm_pin $iterm]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock groups: no arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Delay buffers in front of a group's entry pins, at their centre
proc pad_clock_pins {iterms count master} {
  set x 0
  set y 0
  foreach iterm $iterms {
    incr x [[$iterm getBBox] xCenter]
    incr y [[$iterm getBBox] yCenter]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double($x) / [llength $iterms] / $dbu}] [expr {double($y) / [llength $iterms] / $dbu}]]
  set pins [lmap iterm $iterms {iterm_pin $iterm}]
  for {set step 0} {$step < $count} {incr step} {
    set net [[lindex $iterms 0] getNet]
    set net_option [expr {[llength $pins] > 1 ? [list -net [get_nets [$net getName]]] : {}}]
    insert_buffer -buffer_cell $master {*}$net_option -load_pins $pins -location $location \
      -buffer_name clkpad -net_name clkpadnet
    set pad [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
    if {[[$pad getMaster] getName] ne $master} {
      error "clock groups: no delay buffer in front of [[[lindex $iterms 0] getInst] getName]"
    }
    [[lindex $iterms 0] getNet] setSigType CLOCK
  }
}

# A late group's entry pins move one level up the tree, to the net that
# feeds their driving buffer, unless that is the root. A delay buffer of an
# earlier round that fed only this group is removed with its net, since
# nothing else would load it.
proc promote_clock_pins {iterms root_net} {
  set net [[lindex $iterms 0] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL" || [$parent getName] eq $root_net} {
    return 0
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $parent
  }
  set pad [$driver getInst]
  if {[string match clkpad* [$pad getName]] && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
  }
  return 1
}

# Every group is brought to the target arrival at SS: early groups get delay
# buffers in front, late ones move up the tree. The target is the arrival
# below which nine tenths of the sinks lie, so that few groups need to move
# up. The delay of one buffer is measured on the groups padded in the round
# before.
proc balance_clock_groups {clock root_net pad_master step rounds} {
  set padded_before {}
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    estimate_parasitics -placement
    set groups [clock_groups $clock]
    set means [dict create]
    set weighted {}
    dict for {name group} $groups {
      set mean [group_mean [dict get $group sinks]]
      dict set means $name $mean
      foreach iterm [dict get $group sinks] {
        lappend weighted $mean
      }
    }
    set gained 0.0
    set buffers 0
    dict for {name parts} $padded_before {
      lassign $parts mean count
      if {[dict exists $means $name]} {
        set gained [expr {$gained + [dict get $means $name] - $mean}]
        incr buffers $count
      }
    }
    if {$buffers > 0} {
      set step [expr {$gained / $buffers}]
    }
    set weighted [lsort -real $weighted]
    set target [lindex $weighted [expr {int(0.9 * ([llength $weighted] - 1))}]]
    set values [lsort -real [dict values $means]]
    puts [format "clock groups: round %d, %d groups from %.1f to %.1f ps, target %.1f ps, %.1f ps a buffer" \
      $round [dict size $groups] [lindex $values 0] [lindex $values end] $target $step]
    if {$round > $rounds} {
      return $step
    }
    set padded_before {}
    set promoted 0
    dict for {name group} $groups {
      set gap [expr {$target - [dict get $means $name]}]
      set count [expr {int(floor($gap / $step + 0.25))}]
      if {$count > 0} {
        pad_clock_pins [dict get $group entries] $count $pad_master
        dict set padded_before $name [list [dict get $means $name] $count]
      } elseif {$gap < -$step && [promote_clock_pins [dict get $group entries] $root_net]} {
        incr promoted
      }
    }
    puts "clock groups: round $round, [dict size $padded_before] groups padded, $promoted moved up"
    if {[dict size $padded_before] == 0 && $promoted == 0} {
      return $step
    }
  }
  return $step
}

# Mean arrival at the standard-cell registers of a clock
proc register_clock_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[regexp {^(DFF|SDF|DLL|DHL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Insertion delay of a hardened block's clock pin from its Liberty view
proc view_insertion_delay {lib_file pin} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first "max_clock_tree_path" $text]
  set owner [string last "pin(" $text $start]
  if {$start < 0 || $owner < 0 || ![string match "pin(*$pin*" [string range $text $owner [expr {$owner + 40}]]]
      || ![regexp -start $start {values\("([0-9.]+)"\)} $text -> delay]} {
    error "clock groups: no max_clock_tree_path of $pin in $lib_file"
  }
  return $delay
}
