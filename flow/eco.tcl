# ECO stage
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/routing.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count [expr {min($threads, 6)}]

# Hold target at fast on the routing stage's extraction, which read route-7's worst endpoint
# 13 ps above sign-off (+0.020 against +0.007 ns), and the setup slack at slow that a pin needs
# before a delay cell goes in front of it. They are set here and not in the block's setup, which
# every stage reads, so that only this stage is redone.
set eco_hold_target 0.07
set eco_hold_setup_room 1.0
set started [clock seconds]

proc elapsed {step} {
  puts [format "%-34s %6.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}

# Load one corner only, because with several the divided and forwarded clocks mix their latencies
proc load_corner {odb corner spef {sdc ""}} {
  global build_dir libs platform_dir
  read_db $build_dir/$odb
  foreach lib $libs($corner) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc [expr {$sdc eq "" ? $::env(SDC_FILE) : $sdc}]
  source $platform_dir/setRC.tcl
  if {$spef ne ""} {
    read_spef $spef
  }
}

# Judge the patched database at one corner and stop
if {[info exists ::env(ECO_JUDGE_CORNER)]} {
  set corner $::env(ECO_JUDGE_CORNER)
  load_corner 6_eco.odb $corner $build_dir/6_eco.spef
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  set file $report_dir/6_eco_$corner.txt
  set handle [open $file w]
  puts $handle [format "%-16s %8.3f" "setup WNS (ns)" $setup_slack]
  puts $handle [format "%-16s %8.3f" "hold WNS (ns)" $hold_slack]
  close $handle
  report_checks -path_delay max -format end -group_path_count 3 >> $file
  report_checks -path_delay min -format end -group_path_count 3 >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
  puts [format "6_eco %s: setup %.3f ns, hold %.3f ns" $corner $setup_slack $hold_slack]
  if {$setup_slack < 0.0 || $hold_slack < 0.0} {
    error "6_eco misses timing at $corner"
  }
  exit
}

# List the endpoints whose hold slack at the fast corner, on the routing stage's parasitics, is
# under the ECO's hold target, in one mode, and stop. The stage's main session, at the slow
# corner, puts a delay cell in front of each listed pin whose setup slack allows it.
if {[info exists ::env(ECO_HOLD_MODE)]} {
  set mode $::env(ECO_HOLD_MODE)
  set sdc [expr {$mode eq "scan" ? $::env(SCAN_SDC) : $::env(SDC_FILE)}]
  load_corner $::env(ECO_SOURCE).odb fast $::env(ECO_SPEF) $sdc
  source $::env(FLOW_DIR)/lib/clock_balance.tcl
  set branches [register_branches clk_main sg13g2_slgcp_1]

  # Take out the hold repair's delay cells on D paths between a gated branch and the ungated
  # registers where the worst hold path through the cell keeps the guard without it. The tree
  # stage judged them on the placement estimate, which read some of these paths 0.1 ns short.
  # Each cell is taken out before the next is judged, so cells in series are not both released.
  set release_file [open $report_dir/6_eco_release_$mode.txt w]
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getName]
    if {![regexp {^hold[0-9]+$} $cell] || ![crosses_gate_branches $cell $branches]} {
      continue
    }
    # Read the slack before the pins' arrivals, which free the path ends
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
    set without [expr {$slack - $delay}]
    if {$without < $gate_path_hold_guard} {
      puts [format "6_eco hold %s: keep %s, %.3f ns without it" $mode $cell $without]
      continue
    }
    puts [format "6_eco hold %s: release %s, %.3f ns without it" $mode $cell $without]
    puts $release_file [format "%s %.4f" $cell $without]
    bypass_buffer $inst
    incr released
  }
  close $release_file

  # Leave out D paths between a gated branch and the ungated registers that keep the tree stage's
  # guard, because the specification allows no delay cell on them
  set file $report_dir/6_eco_hold_$mode.txt
  set handle [open $file w]
  set count 0
  set crossing 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $eco_hold_target] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    set start [[$path_end path] start_path]
    if {$slack >= $gate_path_hold_guard && [get_property $pin lib_pin_name] eq "D" && $start ni {"" NULL} &&
        ![[$start pin] is_top_level_port]} {
      set launch [[[sta::sta_to_db_pin [$start pin]] getInst] getName]
      set capture [[[sta::sta_to_db_pin $pin] getInst] getName]
      if {[dict exists $branches $launch] && [dict exists $branches $capture] &&
          (([dict get $branches $launch] eq "root") != ([dict get $branches $capture] eq "root"))} {
        puts [format "6_eco hold %s: %s left at %.3f ns, between a gated branch and the ungated registers" \
          $mode [get_full_name $pin] $slack]
        incr crossing
        continue
      }
    }
    puts $handle [format "%s %.4f" [get_full_name $pin] $slack]
    incr count
  }
  close $handle
  puts [format "6_eco hold %s: %d endpoints under %.3f ns at fast, worst %.3f ns, %d gate branch paths left, %d delay cells released" \
    $mode $count $eco_hold_target [sta::worst_slack -min] $crossing $released]
  exit
}

# Second round, in a session of its own on the ECO's database and extraction: list the SRAM pins
# again with the first round's limits and buffer each one that is over them. The first round
# chose its pins on the routing stage's extraction, and its own new wires can add coupling to a
# read-data net that it left alone. With no pin over, the session writes nothing; a pin still
# over after this round stops the stage.
if {[info exists ::env(ECO_SRAM_ROUND)]} {
  source $::env(FLOW_DIR)/lib/sram_buffers.tcl
  load_corner 6_eco.odb slow $build_dir/6_eco.spef
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set block [ord::get_db_block]
  set over_pins [sram_pins_over $report_dir/6_eco_limits_after.txt]
  puts "6_eco second round: [llength $over_pins] SRAM pins over their limits on the ECO's extraction"
  if {[llength $over_pins] == 0} {
    exit
  }
  remove_fillers
  adjust_route_layers
  global_route -start_incremental
  set eco_cells {}
  set eco_nets {}
  buffer_sram_pins $over_pins eco_sram_after eco_cells eco_nets

  # Legalize only the new cells, route their nets, and repair antennas as the first round does
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach name $eco_cells {
    [$block findInst $name] setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name [lsort -unique $eco_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/6_eco_sram_congestion.rpt
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  check_placement -verbose
  set route_command [list detailed_route -output_drc $report_dir/6_eco_sram_drc.rpt -verbose 1]
  tee -file $report_dir/6_eco_sram_detailed_route.txt $route_command
  set antenna_nets [check_antennas -report_file $report_dir/6_eco_sram_antenna.txt]
  for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    check_placement -verbose
    filler_placement $fill_cells
    tee -file $report_dir/6_eco_sram_detailed_route.txt $route_command
    set antenna_nets [check_antennas -report_file $report_dir/6_eco_sram_antenna.txt]
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations > 0 || $antenna_nets > 0} {
    error "6_eco second round: routing left $violations violations and $antenna_nets antenna nets"
  }

  # Save before extraction, which drops the router's patches, then extract and list again
  global_connect
  write_stage 6_eco
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/6_eco.spef
  read_spef $build_dir/6_eco.spef
  set left [sram_pins_over $report_dir/6_eco_limits_left.txt]
  set setup_slack [sta::worst_slack -max]
  set handle [open $report_dir/6_eco.txt a]
  foreach line [list "second round" \
    [format "%-28s %8d" "SRAM pins buffered" [llength $over_pins]] \
    [format "%-28s %8d" "nets rerouted" [llength [lsort -unique $eco_nets]]] \
    [format "%-28s %8d" "router violations" $violations] \
    [format "%-28s %8d" "antenna nets" $antenna_nets] \
    [format "%-28s %8d" "SRAM pins still over" [llength $left]] \
    [format "%-28s %8.3f" "setup WNS at slow (ns)" $setup_slack]] {
    puts "6_eco second round: $line"
    puts $handle $line
  }
  close $handle
  report_check_types -max_slew -max_capacitance -violators >> $report_dir/6_eco.txt
  if {[llength $left] > 0} {
    error "6_eco second round: [llength $left] SRAM pins still over their limits"
  }
  exit
}

# Load the routed database at the slow corner with the routing stage's parasitics. Extraction in
# this session would drop the router's patches before the edits, so a missing SPEF stops the stage.
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : ""}]
if {$spef eq "" || ![file exists $spef]} {
  error "6_eco: no parasitics for the routed database (ECO_SPEF '$spef')"
}
load_corner $::env(ECO_SOURCE).odb slow $spef
source $::env(FLOW_DIR)/lib/clock_balance.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
elapsed "load"

# Lift the row fill
remove_fillers

# Open the global route for changes
adjust_route_layers
global_route -start_incremental
elapsed "global route"

# Apply the block's edits; they name the cells that may move and the nets to reroute
set eco_cells {}
set eco_nets {}
source $::env(FLOW_DIR)/$::env(BLOCK)/eco.tcl

# Take out the delay cells that both fast-corner sessions released
set releases {}
foreach mode {func scan} {
  set file $report_dir/6_eco_release_$mode.txt
  if {![file exists $file]} {
    error "6_eco: no release list $file"
  }
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      lappend names [lindex $line 0]
    }
  }
  close $handle
  dict set releases $mode $names
}
set release_count 0
foreach name [dict get $releases func] {
  if {$name ni [dict get $releases scan]} {
    continue
  }
  set inst [$block findInst $name]
  lappend eco_nets [[[$inst findITerm A] getNet] getName]
  bypass_buffer $inst
  incr release_count
}
puts "ECO: $release_count delay cells taken off D paths between a gated branch and the ungated registers"

# Put a delay cell in front of each pin that the fast-corner sessions listed, sized by the
# hold slack that it lacks, where the pin's setup slack at slow leaves room for the cell
set hold_pins {}
foreach mode {func scan} {
  set file $report_dir/6_eco_hold_$mode.txt
  if {![file exists $file]} {
    error "6_eco: no hold list $file"
  }
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      lassign $line name slack
      if {![dict exists $hold_pins $name] || $slack < [dict get $hold_pins $name]} {
        dict set hold_pins $name $slack
      }
    }
  }
  close $handle
}
set hold_count 0
set hold_skipped 0
set hold_file [open $report_dir/6_eco_hold.txt w]
foreach name [lsort [dict keys $hold_pins]] {
  set slack [dict get $hold_pins $name]
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  set cell [expr {$eco_hold_target - $slack > 0.04 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
  if {$setup < $eco_hold_setup_room} {
    puts $hold_file [format "%-90s hold %.3f setup %.3f skipped" $name $slack $setup]
    incr hold_skipped
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set buffer_name eco_hold_buffer_$hold_count
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $buffer_name -net_name eco_hold_net_$hold_count
  foreach sink [[$iterm getNet] getITerms] {
    if {[string match ${buffer_name}* [[$sink getInst] getName]]} {
      set buffer [$sink getInst]
    }
  }
  lappend eco_cells [$buffer getName]
  lappend eco_nets [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm X] getNet] getName]
  puts $hold_file [format "%-90s hold %.3f setup %.3f %s" $name $slack $setup $cell]
  incr hold_count
}
close $hold_file
puts "ECO: $hold_count delay cells in front of hold endpoints, $hold_skipped skipped for setup"
puts "ECO: [llength $eco_cells] cells to place, [llength $eco_nets] nets to reroute"

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach name $eco_cells {
  [$block findInst $name] setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
elapsed "placement"

# Destroy the wires of every touched net
foreach name [lsort -unique $eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt
elapsed "incremental global route"

# Fill the rows and route in detail
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
set route_command [list detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1]
tee -file $report_dir/6_eco_detailed_route.txt $route_command
elapsed "detailed route"

# Repair antennas on the rerouted nets, with the fill lifted, and route again
set antenna_nets [check_antennas -report_file $report_dir/6_eco_antenna.txt]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  check_placement -verbose
  filler_placement $fill_cells
  tee -file $report_dir/6_eco_detailed_route.txt $route_command
  elapsed "antenna repair $round"
  set antenna_nets [check_antennas -report_file $report_dir/6_eco_antenna.txt]
}
set violations [drt::detailed_route_num_drvs]

# Save before extraction, which drops the router's patches
global_connect
write_stage 6_eco

# Time at slow on extracted parasitics of the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
read_spef $build_dir/6_eco.spef
set setup_slack [sta::worst_slack -max]
set handle [open $report_dir/6_eco.txt w]
foreach line [list \
  [format "%-28s %8d" "cells placed" [llength $eco_cells]] \
  [format "%-28s %8d" "nets rerouted" [llength [lsort -unique $eco_nets]]] \
  [format "%-28s %8d" "router violations" $violations] \
  [format "%-28s %8d" "antenna nets" $antenna_nets] \
  [format "%-28s %8.3f" "setup WNS at slow (ns)" $setup_slack]] {
  puts $line
  puts $handle $line
}
close $handle
report_check_types -max_slew -max_capacitance -violators >> $report_dir/6_eco.txt
elapsed "eco stage"
if {$violations > 0 || $antenna_nets > 0} {
  error "ECO routing left $violations violations and $antenna_nets antenna nets"
}
