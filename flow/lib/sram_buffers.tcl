# SRAM pins over their limits, and buffers beside them, for the ECO stage's second round
#
# The ECO's first round (the part's eco.tcl) chooses its SRAM pins on the routing stage's
# extraction. Its own new wires can then add coupling to a read-data net that it left alone,
# with no change to that net's route. The second round lists the pins again on the ECO's own
# extraction with the same limits as the first, and buffers each one beside its macro in the
# same way.

# List the SRAM pins over 85% of their Liberty limits (64 fF and 0.595 ns) at the slow corner,
# ordered by name, as ITerms
proc sram_pins_over {check_file} {
  global sram_masters
  set block [ord::get_db_block]
  set_max_capacitance [expr {0.85 * 0.064}] [current_design]
  set_max_transition [expr {0.85 * 0.595}] [current_design]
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
  return [lmap pin [lsort [dict keys $over_pins]] { dict get $over_pins $pin }]
}

# Point 2 um outside the macro edge nearest to a pin
proc sram_point_beside {iterm} {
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

# Buffer each pin beside its macro with sg13g2_buf_4: an output then drives only the short wire
# to its buffer, and an input is driven from beside the macro, its diode moving with it. The new
# cells and the nets to route go to the lists named by cells_var and nets_var.
proc buffer_sram_pins {pins prefix cells_var nets_var} {
  upvar $cells_var eco_cells $nets_var eco_nets
  set count 0
  foreach iterm $pins {
    set net [$iterm getNet]
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set name ${prefix}_$count
    if {[$iterm getIoType] eq "OUTPUT"} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -location [sram_point_beside $iterm] \
        -buffer_name $name -net_name ${prefix}_net_$count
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
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [sram_point_beside $iterm] \
        -buffer_name $name -net_name ${prefix}_net_$count
    }
    # Find the buffer on the pin's net, because insert_buffer appends a number to its name
    set buffer NULL
    foreach sink [[$iterm getNet] getITerms] {
      if {[string match ${name}* [[$sink getInst] getName]]} {
        set buffer [$sink getInst]
      }
    }
    if {$buffer eq "NULL"} {
      error "ECO: no buffer $name on the net of $pin"
    }
    lappend eco_cells [$buffer getName]
    lappend eco_nets [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm X] getNet] getName]
    puts "ECO: [$buffer getName] at [$buffer getLocation] for $pin"
    incr count
  }
  return $count
}
