# Routing stage
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/routing.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set_thread_count [expr {min($threads, 8)}]

set ::clock_tree_built 1
load_stage 5_cts.odb
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set started [clock seconds]

proc elapsed {step} {
  puts [format "%-34s %6.1f min" $step [expr {([clock seconds] - $::started) / 60.0}]]
}

# Point just outside a macro's nearest edge, then out of any hard placement blockage around it
proc beside_macro {inst x y} {
  set box [$inst getBBox]
  set step [ord::microns_to_dbu 1.0]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  switch $side {
    0 { set x [expr {[$box xMin] - $step}] }
    1 { set x [expr {[$box xMax] + $step}] }
    2 { set y [expr {[$box yMin] - $step}] }
    3 { set y [expr {[$box yMax] + $step}] }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set area [$blockage getBBox]
    if {$x <= [$area xMin] || $x >= [$area xMax] || $y <= [$area yMin] || $y >= [$area yMax]} {
      continue
    }
    switch $side {
      0 { set x [expr {[$area xMin] - $step}] }
      1 { set x [expr {[$area xMax] + $step}] }
      2 { set y [expr {[$area yMin] - $step}] }
      3 { set y [expr {[$area yMax] + $step}] }
    }
  }
  return [list $x $y]
}

proc add_diode {net x y} {
  global block diode_master diode_count
  set inst [odb::dbInst_create $block $diode_master macro_diode_$diode_count]
  incr diode_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# Protect the macros' pins with diodes before routing. The router judges a macro's side only by
# its abstract, so every macro input and every gate behind a macro output gets its own diode.
# An input driven by a tie cell is left out: the tie cell's output diffusion is on the net, and
# the antenna check after detailed routing judges such a net with the pin's gate area.
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
set tie_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$iterm getIoType] {
      INPUT {
        if {[tie_driven $net]} {
          incr tie_inputs
          continue
        }
        lassign [$iterm getAvgXY] found x y
        add_diode $net {*}[beside_macro $inst $x $y]
      }
      OUTPUT {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          if {[$sink getIoType] eq "INPUT" && ![[$gate getMaster] isBlock]} {
            add_diode $net {*}[$gate getLocation]
          }
        }
      }
    }
  }
}
puts "Added $diode_count diodes at macro pins, none at $tie_inputs inputs driven by tie cells"
global_connect
detailed_placement
check_placement -verbose
elapsed "macro diodes"

# Tracks on the rows' grid: 0.48 um across the sites and 0.42 um along the rows, nine to a row;
# the platform's tracks start at the die origin, which is off the cells' grid here
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set x_offset [ord::dbu_to_microns [expr {$row_x % [ord::microns_to_dbu 0.48]}]]
set y_offset [ord::dbu_to_microns [expr {$row_y % [ord::microns_to_dbu 0.42]}]]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  if {$grid ne "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $name -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}

# Route globally and stop on any overflow
adjust_route_layers
set congestion_file $report_dir/6_route_congestion.rpt
tee -file $report_dir/6_route_overflow.txt {
  global_route -allow_congestion -verbose -congestion_report_file $congestion_file
}
elapsed "global route"
set overflow -1
set handle [open $report_dir/6_route_overflow.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
close $handle

# Draw the congestion map in a session of its own
write_stage 6_global_route
exec env CONGESTION_STAGE=6_global_route QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -gui $::env(FLOW_DIR)/lib/congestion_map.tcl >@ stdout 2>@ stderr
if {$overflow != 0} {
  error "Global route overflows ($overflow, see $congestion_file and 6_route_congestion.png)"
}

# Repair at global route only what the tree stage left. Keep the reset pins out of hold repair, as
# the tree stage does: their removal was set there one corner at a time, and with both corners
# loaded here repair put eight delay cells on the reset trunk of a scratch pictor build, which then
# missed recovery at slow by 0.876 ns.
set_false_path -hold -to [get_pins */RESET_B]
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -corner slow -max]
set hold_slack [sta::worst_slack -corner fast -min]
puts [format "Global route: setup %.3f ns at slow, hold %.3f ns at fast" $setup_slack $hold_slack]
if {$setup_slack < 0.0 || $hold_slack < 0.0} {
  global_route -start_incremental
  if {$setup_slack < 0.0} {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100
  }
  if {$hold_slack < 0.0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $report_dir/6_route_congestion_repair.rpt
  estimate_parasitics -global_routing
  elapsed "repair at global route"
}
report_stage 6_global_route

# Stop here when only the global route is to be judged
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY)} {
  write_stage 6_global_route
  exit
}

# Fill the rows before detailed routing; decaps break M1.b beside some cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose

# Route in detail
set route_command [list detailed_route -output_drc $report_dir/6_route_drc.rpt -verbose 1]
tee -file $report_dir/6_detailed_route.txt $route_command
elapsed "detailed route"

# Repair antennas, with the fill lifted so that the diodes find room, and route again
set antenna_nets [check_antennas -report_file $report_dir/6_route_antenna.txt]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  check_placement -verbose
  filler_placement $fill_cells
  tee -file $report_dir/6_detailed_route.txt $route_command
  elapsed "antenna repair $round"
  set antenna_nets [check_antennas -report_file $report_dir/6_route_antenna.txt]
}
set violations [drt::detailed_route_num_drvs]

# Take the wire length from the router's own summary
set wire_length -1
set handle [open $report_dir/6_detailed_route.txt]
foreach line [split [read $handle] "\n"] {
  regexp {^Total wire length = (\d+) um} $line -> wire_length
}
close $handle

# Save before extraction, which drops the router's patches
global_connect
write_stage 6_route

# Time on extracted parasitics of the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
read_spef -corner slow $build_dir/6_route.spef
read_spef -corner fast $build_dir/6_route.spef
report_stage 6_route

# Add the routing figures to the stage report
set handle [open $report_dir/6_route.txt a]
foreach line [list \
  [format "%-28s %8d" "global route overflow" $overflow] \
  [format "%-28s %8d" "router violations" $violations] \
  [format "%-28s %8d" "antenna nets" $antenna_nets] \
  [format "%-28s %8d" "macro diodes" $diode_count] \
  [format "%-28s %8d" "wire length (um)" $wire_length]] {
  puts $line
  puts $handle $line
}
close $handle
elapsed "route stage"
