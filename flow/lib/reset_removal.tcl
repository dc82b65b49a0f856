# Reset removal ahead of hold repair

# Give the reset pins whose removal check misses at this corner their own delay chain beside them,
# and keep every reset pin out of the hold repair that follows. Left to itself, repair delays the
# reset net at its source, which all reset pins share: on route-4 that put 4.2 ns on the trunk at
# the slow corner for eight host output registers, and recovery missed by 0.119 ns elsewhere.
proc delay_reset_branches {delay_master step margin} {
  estimate_parasitics -placement
  set reset_pins {}
  set missing [dict create]
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max 1.0e30] {
    set pin [$end pin]
    set name [sta::get_full_name $pin]
    if {![string match */RESET_B $name]} {
      continue
    }
    lappend reset_pins $pin
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack < $margin} {
      set net [sta::get_full_name [get_nets -of_objects $pin]]
      dict lappend missing $net [list $pin $slack]
    }
  }
  puts "reset removal: [llength $reset_pins] reset pins, [dict size $missing] nets with pins under $margin ns"

  # Insert the chain one cell at a time, each between the pins and the cell before it
  set count 0
  dict for {net entries} $missing {
    set pins {}
    set worst 1.0e30
    set xs 0
    set ys 0
    foreach entry $entries {
      lassign $entry pin slack
      lappend pins $pin
      set worst [expr {min($worst, $slack)}]
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set location [list [ord::dbu_to_microns [expr {$xs / [llength $pins]}]] \
      [ord::dbu_to_microns [expr {$ys / [llength $pins]}]]]
    set cells [expr {int(ceil(($margin - $worst) / $step))}]
    for {set index 0} {$index < $cells} {incr index} {
      insert_buffer -buffer_cell $delay_master -load_pins $pins -location $location \
        -buffer_name reset_delay_$count -net_name reset_delay_net_$count
      incr count
    }
    puts [format "reset removal: %d pins of %s at %.3f ns, %d delay cells" [llength $pins] $net $worst $cells]
  }

  # Report the delayed pins again, then hide every reset pin from hold repair
  estimate_parasitics -placement
  dict for {net entries} $missing {
    foreach entry $entries {
      set pin [lindex $entry 0]
      set end [lindex [sta::find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
      puts [format "reset removal: %s now %.3f ns" [sta::get_full_name $pin] [sta::time_sta_ui [$end slack]]]
    }
  }
  if {[llength $reset_pins]} {
    set_false_path -hold -to $reset_pins
  }
  return $count
}
