# Clock gate branch balance on the routed database
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/routing.tcl
source $::env(FLOW_DIR)/lib/clock_balance.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count [expr {min($threads, 6)}]

# The tree stage balances the branches on the placement estimate, which reads the ungated
# registers' tree up to about 0.27 ns later at slow than the routed layout. A branch more than
# branch_band from them on the routed extraction is moved by whole buffers ahead of its gate,
# so that 50 ps remain for the difference to sign-off's extraction.
set branch_band 0.100
set branch_limit 0.150
set gate_master sg13g2_slgcp_1
set step_master sg13g2_buf_8
set started [clock seconds]

proc elapsed {step} {
  puts [format "%-34s %6.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}

# Mean slow-corner arrival of each branch of clk_main, as the clock gate report takes it
proc branch_offsets {gate_master} {
  set sums [dict create]
  foreach pin [all_registers -clock clk_main -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    dict lappend sums [clock_branch [$iterm getNet] $gate_master] $arrival
  }
  set means [dict map {branch values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set root [dict get $means root]
  return [dict map {branch mean} $means {expr {$mean - $root}}]
}

proc report_offsets {offsets title handle} {
  puts $handle $title
  dict for {branch offset} $offsets {
    if {$branch ne "root"} {
      puts $handle [format "  %-62s %+7.1f ps" $branch [expr {$offset * 1000}]]
    }
  }
}

# Delay of a step buffer between its pins at slow
proc buffer_delay {inst} {
  set name [$inst getName]
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property [get_pins $name/X] arrival_max_$edge] - \
                                 [get_property [get_pins $name/A] arrival_max_$edge])}]
  }
  return $delay
}

# Step buffer that drives a gate's clock pin alone, or NULL
proc chain_buffer {gate step_master} {
  set net [[$gate findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMaster] getName] ne $step_master || [llength [$net getITerms]] != 2 ||
      ![string match gate_balance_* [$driver getName]]} {
    return NULL
  }
  return $driver
}

# Load the routed database at slow with the routing stage's parasitics, without extracting first,
# because extraction drops the router's patches before the edits (as in the ECO stage)
read_db $build_dir/6_route.odb
foreach lib $libs(slow) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
if {![file exists $build_dir/6_route.spef]} {
  error "6_balance: no parasitics $build_dir/6_route.spef"
}
read_spef $build_dir/6_route.spef
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set report [open $report_dir/6_balance.txt w]
set before [branch_offsets $gate_master]
report_offsets $before "Branches against the ungated registers of clk_main, slow, routing stage's extraction" $report

# Typical step from the buffers ahead of the gates
set steps {}
foreach inst [$block getInsts] {
  if {[string match gate_balance_* [$inst getName]] && [[$inst getMaster] getName] eq $step_master} {
    lappend steps [buffer_delay $inst]
  }
}
if {![llength $steps]} {
  error "6_balance: no $step_master ahead of a clock gate"
}
set steps [lsort -real $steps]
set typical_step [lindex $steps [expr {[llength $steps] / 2}]]
puts $report [format "Median step of %d buffers ahead of the gates: %.1f ps" [llength $steps] [expr {$typical_step * 1000}]]

# Plan the fewest whole buffers that bring each branch within the band
set plan [dict create]
dict for {branch offset} $before {
  if {$branch eq "root" || abs($offset) <= $branch_band} {
    continue
  }
  set count [expr {int(ceil((abs($offset) - $branch_band) / $typical_step))}]
  dict set plan $branch [expr {$offset > 0 ? -$count : $count}]
}

# Open the global route for changes
remove_fillers
adjust_route_layers
global_route -start_incremental
set moved_cells {}
set touched_nets {}
set removed 0
set inserted 0
dict for {branch change} $plan {
  set gate [$block findInst $branch]
  if {$change < 0} {
    # Take out buffers ahead of a late gate
    for {set step 0} {$step < -$change} {incr step} {
      set buffer [chain_buffer $gate $step_master]
      if {$buffer eq "NULL"} {
        puts $report "  $branch: no buffer left ahead of the gate"
        break
      }
      set upstream [[$buffer findITerm A] getNet]
      puts $report [format "  %s: take out %s (%.1f ps)" $branch [$buffer getName] [expr {[buffer_delay $buffer] * 1000}]]
      bypass_buffer $buffer
      lappend touched_nets [$upstream getName]
      incr removed
    }
  } else {
    # Put buffers ahead of an early gate, beside it
    lassign [$gate getLocation] x y
    for {set step 0} {$step < $change} {incr step} {
      set name gate_step_$inserted
      insert_buffer -buffer_cell $step_master -load_pins [list [get_pins $branch/CLK]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name gate_step_net_$inserted
      set buffer [net_driver [[$gate findITerm CLK] getNet]]
      puts $report "  $branch: put in [$buffer getName]"
      lappend moved_cells $buffer
      lappend touched_nets [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm X] getNet] getName]
      incr inserted
    }
  }
}
puts $report "$removed buffers taken out, $inserted put in"
flush $report
puts "6_balance: $removed buffers taken out, $inserted put in"
elapsed "edits"

# Legalize only the new buffers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $moved_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute the touched clock nets. A net that a later removal in the same chain joined to its
# input net is gone already.
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/6_balance_congestion.rpt
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
set route_command [list detailed_route -output_drc $report_dir/6_balance_drc.rpt -verbose 1]
tee -file $report_dir/6_balance_detailed_route.txt $route_command
set antenna_nets [check_antennas -report_file $report_dir/6_balance_antenna.txt]
set violations [drt::detailed_route_num_drvs]
elapsed "detailed route"

# Save before extraction, which drops the router's patches
global_connect
write_db $build_dir/6_balance.odb

# Judge the branches again on the new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_balance.spef
read_spef $build_dir/6_balance.spef
set after [branch_offsets $gate_master]
report_offsets $after "Branches after the edits, slow, new extraction" $report
set outside 0
dict for {branch offset} $after {
  if {$branch ne "root" && abs($offset) > $branch_limit} {
    incr outside
  }
}
puts $report [format "%d branches outside %.0f ps, setup WNS at slow %.3f ns, %d router violations, %d antenna nets" \
  $outside [expr {$branch_limit * 1000}] [sta::worst_slack -max] $violations $antenna_nets]
close $report
elapsed "balance stage"
if {$violations > 0 || $antenna_nets > 0} {
  error "6_balance: routing left $violations violations and $antenna_nets antenna nets"
}
