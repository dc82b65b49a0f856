# Pictor ECO

# List the SRAM pins over their slew or capacitance limit at the slow corner, less 15%: the
# routing stage's extraction with the kit's rules reads lower than sign-off's slow-corner
# extraction (about 11% over nominal), which found 13 pins over on route-1 where this found 9.
# The design-wide limits bind the SRAM pins (64 fF and 0.595 ns in their Liberty) and flag
# standard-cell pins too, which the loop below skips.
set_max_capacitance [expr {0.85 * 0.064}] [current_design]
set_max_transition [expr {0.85 * 0.595}] [current_design]
set check_file $report_dir/6_eco_limits_before.txt
report_check_types -max_slew -max_capacitance -violators > $check_file
set handle [open $check_file]
set over_pins {}
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  dict set over_pins $inst_name/$pin_name [$inst findITerm $pin_name]
}
close $handle

# Order the pins by name, because database handles and so buffer names would differ between runs
set over_pins [lmap pin [lsort [dict keys $over_pins]] { dict get $over_pins $pin }]
puts "ECO: [llength $over_pins] SRAM pins over their limits"

# Point just outside the macro edge nearest to a pin
proc beside_pin {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set step [ord::microns_to_dbu 2.0]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$box xMin] - $step}] }
    1 { set x [expr {[$box xMax] + $step}] }
    2 { set y [expr {[$box yMin] - $step}] }
    3 { set y [expr {[$box yMax] + $step}] }
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Buffer each pin beside the macro. A read-data pin then drives only the short wire to its buffer,
# and an input pin is driven from beside the macro; the input's diode moves to the new net with it.
set eco_buffer sg13g2_buf_4
set count 0
foreach iterm $over_pins {
  set net [$iterm getNet]
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set name eco_sram_buffer_$count
  if {[$iterm getIoType] eq "OUTPUT"} {
    insert_buffer -buffer_cell $eco_buffer -net [get_nets [$net getName]] -location [beside_pin $iterm] \
      -buffer_name $name -net_name eco_sram_net_$count
  } else {
    set loads [list [get_pins $pin]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach sink [$net getITerms] {
      set sink_inst [$sink getInst]
      lassign [$sink_inst getLocation] x y
      if {[[$sink_inst getMaster] getName] eq "sg13g2_antennanp" &&
          abs($x - $pin_x) + abs($y - $pin_y) < [ord::microns_to_dbu 30.0]} {
        lappend loads [get_pins [$sink_inst getName]/A]
      }
    }
    insert_buffer -buffer_cell $eco_buffer -load_pins $loads -location [beside_pin $iterm] \
      -buffer_name $name -net_name eco_sram_net_$count
  }
  # Find the buffer on the pin's net, because insert_buffer appends a number to its name
  foreach sink [[$iterm getNet] getITerms] {
    if {[string match ${name}* [[$sink getInst] getName]]} {
      set buffer [$sink getInst]
    }
  }
  lappend eco_cells [$buffer getName]
  lappend eco_nets [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm X] getNet] getName]
  puts "ECO: [$buffer getName] at [$buffer getLocation] for $pin"
  incr count
}

# Strengthen the inverter that clocks the frame timer's falling-edge strobe registers; its long
# wire left their clock pins 5 ps over the slew limit at the typical corner
set strobe_register [$block findInst {u_core.u_frame_timer.gsm_strobe_out$_DFF_NN0_}]
set strobe_clock [[$strobe_register findITerm CLK] getNet]
foreach iterm [$strobe_clock getITerms] {
  if {[$iterm getIoType] eq "OUTPUT"} {
    set inverter [$iterm getInst]
  }
}
$inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
lappend eco_cells [$inverter getName]
foreach iterm [$inverter getITerms] {
  if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
    lappend eco_nets [[$iterm getNet] getName]
  }
}
puts "ECO: [$inverter getName] now [[$inverter getMaster] getName]"

# Strengthen each clock-tree buffer that leaves a register's clock pin over 0.17 ns of slew at slow,
# which is about 140 ps at the typical corner against its limit of 150 ps
set clock_buffers {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= 0.17} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" && [string match clkbuf_* [$driver getName]] &&
        [[$driver getMaster] getName] eq "sg13g2_buf_8"} {
      dict set clock_buffers [$driver getName] 1
    }
  }
}
foreach name [lsort [dict keys $clock_buffers]] {
  set buffer [$block findInst $name]
  $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
  lappend eco_cells $name
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend eco_nets [[$iterm getNet] getName]
    }
  }
}
puts "ECO: [dict size $clock_buffers] clock buffers now sg13g2_buf_16"

# Strengthen the single-drive buffers on reset recovery paths under 0.1 ns at slow. Hold repair for
# the removal checks strings delay cells along the reset tree, and the sg13g2_buf_1 stages between
# them can leave recovery short by most of a nanosecond (report queue, slot-energy bank 4).
set recovery_buffers {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.1] {
  if {![string match */RESET_B [get_full_name [$path_end pin]]]} {
    continue
  }
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_1"} {
      dict set recovery_buffers [[$iterm getInst] getName] 1
    }
  }
}
foreach name [lsort [dict keys $recovery_buffers]] {
  set buffer [$block findInst $name]
  $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
  lappend eco_cells $name
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend eco_nets [[$iterm getNet] getName]
    }
  }
}
puts "ECO: [dict size $recovery_buffers] buffers on reset recovery paths now sg13g2_buf_4"

# Put a diode on the nearest free site beside each gate that the routing stage left over its
# antenna ratio, and route the net again with the ECO's other nets. On route-11 the stage's three
# rounds of repair left a hold buffer's input over the Metal2 ratio with three diodes beside it;
# a fourth diode and new wires cleared it.
set antenna_file $report_dir/6_eco_antenna_before.txt
check_antennas -report_file $antenna_file
set antenna_pins {}
set handle [open $antenna_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Net: (\S+)} $line -> net_name]} {
    set pin_name {}
  } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name mterm_name]} {
    set pin_name [list $net_name $inst_name $mterm_name]
  } elseif {[string match *VIOLATED* $line] && $pin_name ne {}} {
    dict set antenna_pins $pin_name 1
  }
}
close $handle

# The free site nearest to a point on the rows within reach, clear of cells and hard blockages
proc free_site {x y width reach} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - $y) > $reach} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set first [expr {max([$row_box xMin], (($x - $reach - [$row_box xMin]) / $site_width) * $site_width + [$row_box xMin])}]
    for {set site_x $first} {$site_x + $width <= min([$row_box xMax], $x + $reach)} {incr site_x $site_width} {
      set distance [expr {abs($site_x - $x) + abs([$row_box yMin] - $y)}]
      if {$best ne {} && $distance >= [lindex $best 0]} {
        continue
      }
      set clear 1
      foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$site_x < $bx1 && $site_x + $width > $bx0 && [$row_box yMin] < $by1 && [$row_box yMin] + $height > $by0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $distance $site_x [$row_box yMin] [$row getOrient]]
      }
    }
  }
  return [lrange $best 1 end]
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach pin [lsort [dict keys $antenna_pins]] {
  lassign $pin net_name inst_name mterm_name
  set iterm [[$block findInst $inst_name] findITerm $mterm_name]
  lassign [$iterm getAvgXY] found x y
  set site [free_site $x $y [$diode_master getWidth] [ord::microns_to_dbu 20.0]]
  if {$site eq {}} {
    error "ECO: no free site within 20 um of $inst_name/$mterm_name for its diode"
  }
  lassign $site site_x site_y orient
  set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$count]
  $diode setOrient $orient
  $diode setLocation $site_x $site_y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  lappend eco_cells [$diode getName]
  lappend eco_nets [[$iterm getNet] getName]
  puts [format "ECO: %s at (%.2f, %.2f) for %s/%s on %s" [$diode getName] \
    [ord::dbu_to_microns $site_x] [ord::dbu_to_microns $site_y] $inst_name $mterm_name $net_name]
  incr count
}
puts "ECO: $count antenna diodes placed beside their gates"
