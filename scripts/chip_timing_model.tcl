# Chip timing model at one corner

# Default to the first part and its folders
if {![info exists ::env(BLOCK)]} {
  set ::env(BLOCK) pictor
}
set defaults [list BUILD_DIR build/$::env(BLOCK) SIGNOFF_DIR build/signoff/$::env(BLOCK) SDC_FILE constraints/func.sdc \
  ADC_VIEWS views/adc_dual10 FLOW_DIR flow]
foreach {name value} $defaults {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count $threads

# Take the Liberty list of the corner, with the typical one named after the slow one
set corner $::env(CORNER)
set role [lindex [split $corner _] 0]
set libs(typ) {}
foreach lib $libs(slow) {
  regsub {slow_1p08V_3p0V_125C} $lib {typ_1p2V_3p3V_25C} lib
  regsub {slow_1p08V_125C} $lib {typ_1p20V_25C} lib
  lappend libs(typ) $lib
}
if {![info exists libs($role)]} {
  puts "chip_timing_model: FAIL, no Liberty list for corner $corner"
  exit 1
}

# Read the part's final database and stop on another part's
read_db $build_dir/6_final.odb
set block_name [[ord::get_db_block] getName]
if {$block_name ne $design_name} {
  puts "chip_timing_model: FAIL, $build_dir/6_final.odb holds the design $block_name, not $design_name"
  exit 1
}

# Load this corner alone, because with several loaded the fast view takes the slow delays
foreach lib $libs($role) {
  if {![file exists $lib]} {
    puts "chip_timing_model: FAIL, missing $lib"
    exit 1
  }
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SIGNOFF_DIR)/parasitics/$corner.spef

# Time each output from the clk_main edge that launches it. Every output leaves on clk_ho, which is
# divided from clk_main on the chip, and write_timing_model relates an arc only to a clock on a port,
# so these arcs are added to its model below.
set output_arcs {}
foreach port [lsort [lmap output [all_outputs] { get_full_name $output }]] {
  foreach transition {rise fall} {
    # The report runs in the scope of with_output_to_variable, so its arguments are substituted here
    sta::with_output_to_variable text \
      [list report_checks -${transition}_to [get_ports $port] -path_delay max -format full -digits 4]
    if {![regexp -line {^\s*\S+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $text -> edge clock sense] ||
        ![regexp -line {^\s*(-?[\d.]+)\s+data arrival time} $text -> arrival]} {
      continue
    }

    # A launch on the falling edge is reported as the rising edge of the inverted clock, clk_ho'
    if {[string index $clock end] eq "'"} {
      set clock [string range $clock 0 end-1]
      set sense [expr {$sense eq "rise" ? "fall" : "rise"}]
    }
    set edge_time($clock,$sense) $edge
    dict set output_arcs $port $transition [expr {$arrival - $edge}]
  }
}

# Take each output's transition at its pad, with the board load of the constraints
set output_slews {}
foreach port [dict keys $output_arcs] {
  set driver [get_pins -of_objects [get_nets $port] -filter "direction==output"]
  foreach transition {rise fall} {
    dict set output_slews $port $transition [get_property $driver slew_max_$transition]
  }
}

# Time the forwarded clock at its pad, from the edges of the clock that launches the outputs
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port eq "" || [get_property $port direction] ne "output"} {
      continue
    }
    set port_name [get_full_name $port]
    set driver [get_pins -of_objects [get_nets $port_name] -filter "direction==output"]
    set launching [lsort -unique [lmap key [array names edge_time] { lindex [split $key ,] 0 }]]
    if {[llength $launching] != 1} {
      puts "chip_timing_model: FAIL, the outputs leave on [llength $launching] clocks, not on one beside the forwarded clock"
      exit 1
    }
    set master [lindex $launching 0]
    foreach transition {rise fall} {
      if {![info exists edge_time($master,$transition)]} {
        puts "chip_timing_model: FAIL, no $transition edge of $master was timed"
        exit 1
      }
      set arrival [get_property $driver arrival_max_$transition]
      dict set output_arcs $port_name $transition [expr {$arrival - $edge_time($master,$transition)}]
      dict set output_slews $port_name $transition [get_property $driver slew_max_$transition]
    }
  }
}

# Drop the clock forwarded on an output port, because the model would time that port against
# itself. write_timing_model sets aside the output delays that refer to it in any case.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port ne "" && [get_property $port direction] eq "output"} {
      puts "chip_timing_model: leaving out the forwarded clock [get_name $clock]"
      delete_generated_clock $clock
      break
    }
  }
}

# Report the worst slacks at this corner
puts [format "chip_timing_model: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the model, named for the part
set out $::env(VIEWS_DIR)/${design_name}_$corner.lib
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $out

# Add the output arcs, from the rising edge of clk_main, to the pins that have none
set handle [open $out]
set text [read $handle]
close $handle
dict for {port delays} $output_arcs {
  if {![dict exists $delays rise] || ![dict exists $delays fall]} {
    puts "chip_timing_model: FAIL, $port was not timed on both transitions"
    exit 1
  }
  set pattern "pin(\"$port\") \{"
  set start [string first $pattern $text]
  set stop [string first "\n    \}" $text $start]
  if {$start < 0 || $stop < 0} {
    puts "chip_timing_model: FAIL, the model has no pin $port"
    exit 1
  }
  if {[string first "timing()" [string range $text $start $stop]] >= 0} {
    continue
  }
  set slews [dict get $output_slews $port]
  set arc "\n      timing() {\n        related_pin : \"clk_main\";\n        timing_type : rising_edge;"
  foreach {group value} [list cell_rise [dict get $delays rise] rise_transition [dict get $slews rise] \
                           cell_fall [dict get $delays fall] fall_transition [dict get $slews fall]] {
    append arc [format "\n        %s(scalar) {\n          values(\"%.5f\");\n        }" $group $value]
  }
  append arc "\n      }"
  set text [string range $text 0 [expr {$stop - 1}]]$arc[string range $text $stop end]
  puts [format "chip_timing_model: %s %.3f ns rise, %.3f ns fall after clk_main" $port [dict get $delays rise] [dict get $delays fall]]
}
set handle [open $out w]
puts -nonewline $handle $text
close $handle
puts "chip_timing_model: wrote $out"
