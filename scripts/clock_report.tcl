# Clock tree report on the routed layout
#
#   openroad -exit -no_init scripts/clock_report.tcl
#
# Each corner is timed in a session of its own, because with several loaded a divided clock takes
# the slow corner's latency at the fast one too.

set script [file normalize [info script]]
source [file join [file dirname $script] level.tcl]
set defaults [list SDC_FILE constraints/func.sdc ADC_VIEWS views/adc_dual10 CLOCK_STAGE 6_route]
foreach {name value} $defaults {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# Slew limit on clock paths from the SDC, in ns, or nothing
proc clock_slew_limit {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set limit {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> rest] && [string match "*-clock_path*" $rest]} {
      foreach word $rest {
        if {[string is double -strict $word]} {
          set limit [expr {$limit eq "" ? $word : min($limit, $word)}]
        }
      }
    }
  }
  return $limit
}

# Measure one corner, in a session started for it
if {[info exists ::env(CLOCK_CORNER)]} {
  source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
  set corner $::env(CLOCK_CORNER)
  set libs(typ) {}
  foreach lib $libs(slow) {
    regsub {slow_1p08V_3p0V_125C} $lib {typ_1p2V_3p3V_25C} lib
    regsub {slow_1p08V_125C} $lib {typ_1p20V_25C} lib
    lappend libs(typ) $lib
  }
  read_db $build_dir/$::env(CLOCK_STAGE).odb
  level_check_block clock_report $build_dir/$::env(CLOCK_STAGE).odb
  foreach lib $libs($corner) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $build_dir/$::env(CLOCK_STAGE).spef

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    # The earlier of the pin's two arrivals follows the clock's rising edge, on falling-edge registers too
    foreach pin [all_registers -clock $name -clock_pins] {
      lappend arrivals [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    }
    if {$arrivals eq {}} {
      puts [format "CLOCK %s %s 0" $name $corner]
      continue
    }
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach value $arrivals {
      set total [expr {$total + $value}]
    }
    puts [format "CLOCK %s %s %d %.4f %.4f %.4f" $name $corner [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end] [expr {$total / [llength $arrivals]}]]
  }

  # Every pin on the clock nets inside the pad ring: roots, buffers, gates, muxes and clock pins.
  # The nets on the ports carry the board's load, which the pads' own tables judge.
  if {[clock_slew_limit $::env(SDC_FILE)] ne ""} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
      }
      foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} {
          continue
        }
        set slew [get_property $pin slew_max]
        incr count
        puts [format "SLEW %s %s %.4f" [$iterm getName] $corner $slew]
      }
    }
    puts "PINS $corner $count"
  }
  exit
}

# Run every corner and judge the results
set limit [clock_slew_limit $::env(SDC_FILE)]
set corners [expr {$limit eq "" ? {slow fast} : {slow typ fast}}]
level_announce clock_report database $::env(BUILD_DIR)/$::env(CLOCK_STAGE).odb \
  parasitics $::env(BUILD_DIR)/$::env(CLOCK_STAGE).spef constraints $::env(SDC_FILE)
set failed 0
foreach corner $corners {
  puts "clock_report: timing the clock network at $corner"
  set ::env(CLOCK_CORNER) $corner
  if {[catch {exec openroad -exit -no_init $script 2>@1} output]} {
    puts $output
    puts "clock_report: FAIL, the $corner session stopped"
    exit 1
  }
  set pins($corner) 0
  foreach line [split $output "\n"] {
    switch -- [lindex $line 0] {
      CLOCK { lappend clocks([lindex $line 1]) [lrange $line 2 end] }
      SLEW {
        lassign $line - pin - slew
        if {![info exists worst($corner)] || $slew > [lindex $worst($corner) 1]} {
          set worst($corner) [list $pin $slew]
        }
        if {$slew > $limit} {
          incr over($corner)
        }
      }
      PINS { set pins($corner) [lindex $line 2] }
    }
  }
}
unset ::env(CLOCK_CORNER)

puts [format "%-12s %-6s %6s %10s %10s %10s %9s" clock corner sinks "min (ns)" "max (ns)" "mean (ns)" "skew (ps)"]
foreach name [lsort [array names clocks]] {
  foreach entry $clocks($name) {
    lassign $entry corner sinks low high mean
    if {$sinks == 0} {
      puts [format "%-12s %-6s %6d %10s %10s %10s %9s" $name $corner 0 - - - -]
      continue
    }
    puts [format "%-12s %-6s %6d %10.3f %10.3f %10.3f %9.0f" $name $corner $sinks $low $high $mean \
      [expr {1000.0 * ($high - $low)}]]
  }
}

if {$limit eq ""} {
  puts "clock_report: the SDC sets no max_transition on clock paths, so clock slew is not judged"
} else {
  foreach corner $corners {
    if {$pins($corner) == 0} {
      puts "clock_report: FAIL, no clock network pin was timed at $corner"
      set failed 1
      continue
    }
    set count [expr {[info exists over($corner)] ? $over($corner) : 0}]
    lassign $worst($corner) pin slew
    puts [format "clock slew at %-4s: %d pins, worst %.0f ps at %s, %d over %.0f ps" $corner $pins($corner) \
      [expr {1000.0 * $slew}] $pin $count [expr {1000.0 * $limit}]]
    if {$count > 0} {
      set failed 1
    }
  }
}
puts [expr {$failed ? "clock_report: FAIL" : "clock_report: PASS"}]
exit $failed
