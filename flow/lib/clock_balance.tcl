# Clock-tree touch-ups after clock_tree_synthesis: small inverted subtrees, and the clock arrival
# of the registers on port paths, which the specification keeps near each clock's mean arrival

# The tree builder gives the output of an inverter inside the tree (a falling-edge register group)
# a tree of its own, two buffer levels deep even for a handful of sinks. Where that tree ends on
# at most max_sinks sinks within max_span um, the inverter drives them directly, sized up.
proc collapse_small_subtrees {max_sinks max_span inverter_master} {
  set block [ord::get_db_block]
  set collapsed 0
  foreach root [$block getInsts] {
    if {![string match clkbuf_0_* [$root getName]]} {
      continue
    }
    set input [$root findITerm A]
    set top_net [$input getNet]
    set driver ""
    foreach iterm [$top_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      continue
    }
    # The buffers and sinks below the top net
    set buffers {}
    set sinks {}
    set nets [list $top_net]
    set other_loads 0
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]]} {
          lappend buffers $inst
          lappend nets [[$inst findITerm X] getNet]
        } elseif {$net eq $top_net} {
          incr other_loads
        } else {
          lappend sinks $iterm
        }
      }
    }
    if {$other_loads > 0 || [llength $sinks] == 0 || [llength $sinks] > $max_sinks} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [ord::dbu_to_microns [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
    if {$span > $max_span} {
      continue
    }
    foreach iterm $sinks {
      $iterm connect $top_net
    }
    foreach buffer $buffers {
      set net [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    $driver swapMaster [[ord::get_db] findMaster $inverter_master]
    puts "clock balance: [$driver getName] now drives [llength $sinks] sinks of [$top_net getName] directly\
      (removed [llength $buffers] buffers, span [format %.1f $span] um)"
    # Take the inverter's input from the root of the tree that feeds it, ahead of the tree's
    # buffers: its registers act on the falling edge, which comes through the clock pad later than
    # the rising edge, and the inverter adds its own delay on top
    set input [$driver findITerm A]
    set net [$input getNet]
    set root $net
    while {1} {
      set buffer [net_driver $net]
      if {$buffer eq "" || ![string match clkbuf_* [$buffer getName]]} {
        break
      }
      set net [[$buffer findITerm A] getNet]
      # The kit's fanout limit of 8 binds the clock nets too
      if {[llength [$net getITerms]] <= 8} {
        set root $net
      }
    }
    if {$root ne [$input getNet]} {
      puts "clock balance: [$driver getName] now taken from [$root getName] instead of [[$input getNet] getName]"
      $input connect $root
    }
    incr collapsed
  }
  return $collapsed
}

# Registers that take data from an input port or give it to an output port, by instance name
proc port_register_names {ports_in ports_out} {
  set names {}
  set pins {}
  if {[llength $ports_in]} {
    set pins [concat $pins [get_fanout -from [get_ports $ports_in] -endpoints_only -flat]]
  }
  if {[llength $ports_out]} {
    set pins [concat $pins [get_fanin -to [get_ports $ports_out] -startpoints_only -flat]]
  }
  foreach pin $pins {
    # Ports among the end and start points have no instance
    if {[catch {sta::get_full_name [$pin instance]} name]} {
      continue
    }
    lappend names $name
  }
  return [lsort -unique $names]
}

# The instance that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Number of inverters between a clock net and the root of its tree
proc clock_phase {net} {
  set inverters 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $inverters
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inverters
    } elseif {![string match sg13g2_buf_* $master]} {
      return $inverters
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Move a late register's clock pin to a leaf of the same clock and phase, within max_distance um of
# it, whose registers arrive nearest the mean. A full leaf (the kit's fanout limit of 8) lends its
# parent instead: a copy of the leaf's buffer, fed from the parent, then clocks the register.
# Returns the net that now clocks the register, or an empty string.
proc advance_register {pin corner mean arrivals band max_distance} {
  set iterm [sta::sta_to_db_pin $pin]
  set own_net [$iterm getNet]
  set phase [clock_phase $own_net]
  lassign [[$iterm getInst] getLocation] x y
  set offsets [dict create]
  dict for {sink corners} $arrivals {
    if {[dict exists $corners $corner]} {
      dict lappend offsets [[sta::sta_to_db_pin $sink] getNet] [expr {([dict get $corners $corner] - $mean) * 1e9}]
    }
  }
  set best ""
  set best_off 1.0e30
  dict for {net values} $offsets {
    set driver [net_driver $net]
    if {$net eq $own_net || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    if {[ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]] > $max_distance} {
      continue
    }
    set off [tcl::mathfunc::max {*}$values]
    if {$off > $band / 2.0 || [tcl::mathfunc::min {*}$values] < -$band || [clock_phase $net] != $phase} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] > 8 && [llength [$parent getITerms]] > 8} {
      continue
    }
    if {abs($off) < abs($best_off)} {
      set best $net
      set best_off $off
    }
  }
  if {$best eq ""} {
    return ""
  }
  if {[llength [$best getITerms]] <= 8} {
    $iterm disconnect
    $iterm connect $best
    return $best
  }
  set leaf_buffer [net_driver $best]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_advance -net_name clock_advance_net
  set buffer [net_driver [$iterm getNet]]
  set input [$buffer findITerm A]
  set old_net [$input getNet]
  $input disconnect
  $input connect [[$leaf_buffer findITerm A] getNet]
  if {[llength [$old_net getITerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  return [$iterm getNet]
}

# Bring each port register's clock to within band ns of its clock's mean arrival at the named
# corner. An early register gets one buffer per round beside it; a late one moves to a leaf net
# nearby whose registers sit near the mean, since the tree has no buffer to take out for it.
proc balance_port_registers {clocks corner band buffer_master max_rounds ports_in ports_out} {
  set block [ord::get_db_block]
  set wanted [port_register_names $ports_in $ports_out]
  puts "clock balance: [llength $wanted] port registers"
  set inserted 0
  set moved {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    estimate_parasitics -placement
    set early {}
    set moves 0
    foreach clock $clocks {
      lassign [::clock_arrival::measure $clock] name pins means
      if {![dict exists $means $corner]} {
        error "clock balance: no arrival of $clock at $corner"
      }
      set mean [dict get $means $corner]
      dict for {pin corners} $pins {
        set label [sta::get_full_name $pin]
        if {[sta::get_full_name [$pin instance]] ni $wanted || ![dict exists $corners $corner]} {
          continue
        }
        set off [expr {([dict get $corners $corner] - $mean) * 1e9}]
        puts [format "clock balance round %d: %-70s %+.3f ns from the mean of %s" $round $label $off $clock]
        if {$off < -$band} {
          lappend early $label
        } elseif {$off > $band && $label ni $moved} {
          set net [advance_register $pin $corner $mean $pins $band 150.0]
          lappend moved $label
          if {$net ne ""} {
            puts "clock balance: $label moved to [$net getName]"
            incr moves
          } else {
            puts "clock balance: $label has no leaf near the mean within 150 um"
          }
        }
      }
    }
    if {![llength $early] && !$moves} {
      break
    }
    foreach label $early {
      set pin [get_pins $label]
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [$inst getLocation] x y
      set name clock_balance_$inserted
      insert_buffer -buffer_cell $buffer_master -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name clock_balance_net_$inserted
      incr inserted
    }
  }
  puts "clock balance: $inserted buffers on port registers' clock pins"
  return $inserted
}

# Clock gate, or root, that a register's clock net hangs from
proc clock_branch {net gate_master} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return root
    }
    set master [[$driver getMaster] getName]
    if {$master eq $gate_master} {
      return [$driver getName]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return root
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Mean arrival of each branch of a clock at a corner, in ns, as a dict from gate (or root) name
proc branch_means {clock corner gate_master} {
  lassign [::clock_arrival::measure $clock] name pins means
  set sums [dict create]
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} {
      continue
    }
    set branch [clock_branch [[sta::sta_to_db_pin $pin] getNet] $gate_master]
    dict lappend sums $branch [expr {[dict get $corners $corner] * 1e9}]
  }
  return [dict map {branch values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Balance each clock gate's branch against the ungated registers of its clock. The tree builder
# gives the registers a tree of their own from the clock's source net, and hangs the gates three
# buffers down another one, so the large gated branches arrive late: a late gate takes its clock
# from the source net, and then every branch that is early by more than the tolerance gets one
# buffer ahead of it a round (the registers' tree ahead of its root buffer) until all meet the latest.
proc balance_gate_branches {clock corner gate_master tolerance buffer_master max_rounds} {
  set block [ord::get_db_block]
  set register_root [$block findInst clkbuf_regs_0_$clock]
  if {$register_root eq "NULL"} {
    error "gate balance: no register tree root clkbuf_regs_0_$clock"
  }
  set source_net [[$register_root findITerm A] getNet]
  lassign [$register_root getLocation] root_x root_y

  estimate_parasitics -placement
  set means [branch_means $clock $corner $gate_master]
  set root_mean [dict get $means root]
  dict for {gate mean} $means {
    puts [format "gate balance: %-60s %.3f ns, %+.0f ps from the root" $gate $mean [expr {($mean - $root_mean) * 1000}]]
    if {$gate eq "root" || $mean - $root_mean <= $tolerance} {
      continue
    }
    set pin [[$block findInst $gate] findITerm CLK]
    $pin disconnect
    $pin connect $source_net
    puts "gate balance: $gate now takes [$source_net getName]"
  }

  set inserted 0
  set register_pin [get_pins [$register_root getName]/A]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    estimate_parasitics -placement
    set means [branch_means $clock $corner $gate_master]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set early {}
    dict for {gate mean} $means {
      puts [format "gate balance round %d: %-60s %.3f ns, %+.0f ps from the latest" $round $gate $mean \
        [expr {($mean - $latest) * 1000}]]
      if {$latest - $mean > $tolerance} {
        lappend early $gate
      }
    }
    if {![llength $early]} {
      break
    }
    foreach gate $early {
      if {$gate eq "root"} {
        set inst $register_root
        set pin $register_pin
      } else {
        set inst [$block findInst $gate]
        set pin [get_pins $gate/CLK]
      }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $buffer_master -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name gate_balance_$inserted -net_name gate_balance_net_$inserted
      incr inserted
    }
  }
  puts "gate balance: $inserted buffers ahead of the clock branches"
  return $inserted
}

# Branch of each register of a clock, as a dict from instance name to gate name or root
proc register_branches {clock gate_master} {
  set branches [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set branches [[$iterm getInst] getName] [clock_branch [$iterm getNet] $gate_master]
  }
  return $branches
}

# Whether a delay cell's paths join a gated branch and the ungated registers at a D pin
proc crosses_gate_branches {cell branches} {
  set starts {}
  foreach pin [get_fanin -to [get_pins $cell/A] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      set name [[[sta::sta_to_db_pin $pin] getInst] getName]
      if {[dict exists $branches $name]} {
        lappend starts [dict get $branches $name]
      }
    }
  }
  foreach pin [get_fanout -from [get_pins $cell/X] -endpoints_only -flat] {
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {![dict exists $branches $name]} {
      continue
    }
    set end [dict get $branches $name]
    foreach start $starts {
      if {($start eq "root") != ($end eq "root")} {
        return 1
      }
    }
  }
  return 0
}

# Join a buffer's loads to its input net and delete it; remove_buffers keeps the repair's delay cells
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}

# Take out the hold repair's delay cells on D paths between a gated branch and the ungated
# registers where the worst hold path through the cell still meets the guard without it. The
# repair margin covers the estimate's error, but the specification allows no delay cell on these
# paths, so they keep only the hold that they need.
proc release_gate_path_delays {clock gate_master guard} {
  set branches [register_branches $clock $gate_master]
  set block [ord::get_db_block]
  set released 0
  set kept 0
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {![regexp {^hold[0-9]+$} $cell] || ![crosses_gate_branches $cell $branches]} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -through [get_pins $cell/X]] 0]
    if {$path eq ""} {
      continue
    }
    set slack [sta::time_sta_ui [$path slack]]
    set delay 0.0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property [get_pins $cell/X] arrival_min_$edge] - \
                                   [get_property [get_pins $cell/A] arrival_min_$edge])}]
    }
    if {$slack - $delay < $guard} {
      puts [format "gate path delays: keep %s, hold %.3f ns, %.3f ns without it" $cell $slack [expr {$slack - $delay}]]
      incr kept
      continue
    }
    puts [format "gate path delays: release %s, hold %.3f ns, %.3f ns without it" $cell $slack [expr {$slack - $delay}]]
    bypass_buffer $inst
    incr released
  }
  puts "gate path delays: $released released, $kept kept"
}
