# Clock gate branch report
#
#   openroad -exit -no_init scripts/clock_gate_report.tcl
#
# Each corner is timed in a session of its own, on the final database with sign-off's extraction.

set script [file normalize [info script]]
source [file join [file dirname $script] level.tcl]
set defaults [list SDC_FILE constraints/func.sdc ADC_VIEWS views/adc_dual10 GATE_STAGE 6_final \
  GATE_OUT $level_checks/clock_gates]
foreach {name value} $defaults {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set gate_master sg13g2_slgcp_1
array set spef_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}

# Walk from a clock pin's net back through buffers and inverters to a clock gate or the root
proc branch_of {net} {
  global branch gate_master
  set key [$net getName]
  if {[info exists branch($key)]} {
    return $branch($key)
  }
  set result root
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $gate_master} {
      set result [$inst getName]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set result [branch_of [$input getNet]]
      }
    }
  }
  set branch($key) $result
  return $result
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

# Time one corner, in a session started for it
if {[info exists ::env(GATE_CORNER)]} {
  source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
  set corner $::env(GATE_CORNER)
  # The final database takes sign-off's extraction of the corner, an earlier stage the flow's own
  set stage $::env(GATE_STAGE)
  set spef [expr {$stage eq "6_final" ? "$::env(SIGNOFF_DIR)/parasitics/$spef_corner($corner).spef" : "$build_dir/$stage.spef"}]
  if {![file exists $spef]} {
    error "no parasitics $spef"
  }
  read_db $build_dir/$stage.odb
  level_check_block clock_gate_report $build_dir/$stage.odb
  foreach lib $libs($corner) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef $spef
  set block [ord::get_db_block]

  # Sort the registers of each clock by branch
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set name [branch_of [$iterm getNet]]
      set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      lappend arrivals($clock_name,$name) $arrival
      lappend launch($clock_name,$name) $pin
      set register_branch([[$iterm getInst] getName]) $name
      set register_early([[$iterm getInst] getName]) [get_property $pin arrival_min_rise]
    }
    foreach pin [all_registers -clock $clock_name -data_pins] {
      set inst_name [[[sta::sta_to_db_pin $pin] getInst] getName]
      if {[info exists register_branch($inst_name)]} {
        lappend capture($clock_name,$register_branch($inst_name)) $pin
      }
    }
  }

  # Report each branch against the ungated registers of its clock
  foreach key [lsort [array names arrivals]] {
    lassign [split $key ,] clock_name name
    set values [lsort -real $arrivals($key)]
    set line [format "BRANCH %s %s %s %d %.4f %.4f %.4f" $corner $clock_name $name [llength $values] \
      [lindex $values 0] [lindex $values end] [mean $values]]
    if {$name ne "root"} {
      set gate [$block findInst $name]
      set input [get_pins [$gate getName]/CLK]
      set output [get_pins [$gate getName]/GCLK]
      append line [format " %.4f %.4f" [get_property $input arrival_max_rise] [get_property $output arrival_max_rise]]
    }
    puts $line
  }

  # Name the branches and clock arrivals of the worst hold paths at the fast corner
  if {$corner eq "fast"} {
    set hold_ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 20 -endpoint_path_count 1] {
      if {[$path_end check_role] eq "hold"} {
        lappend hold_ends [list [sta::time_sta_ui [$path_end slack]] $path_end]
      }
    }
    foreach entry [lrange [lsort -real -index 0 $hold_ends] 0 11] {
      set path_end [lindex $entry 1]
      set ends {}
      set start [[$path_end path] start_path]
      foreach pin [list [expr {$start in {"" NULL} ? "" : [$start pin]}] [$path_end pin]] {
        set inst_name ""
        if {$pin ne "" && ![$pin is_top_level_port]} {
          set inst_name [[[sta::sta_to_db_pin $pin] getInst] getName]
        }
        if {[info exists register_branch($inst_name)]} {
          lappend ends $register_branch($inst_name) [format %.3f $register_early($inst_name)]
        } else {
          lappend ends port -
        }
      }
      puts [concat HOLD [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] $ends]
    }
  }

  # Name the branches that each delay cell's paths start in, and the branch and pin of each end.
  # Buffers that hold repair inserted (hold<n>, eco_hold_buffer_<n>) count as delay cells too.
  if {$corner eq "fast"} {
    set delay_count 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      set cell [$inst getName]
      if {![string match sg13g2_dlygate* $master] && ![regexp {^(hold[0-9]+|eco_hold_buffer_[0-9]+)} $cell]} {
        continue
      }
      set starts {}
      set ends {}
      foreach pin [get_fanin -to [get_pins $cell/A] -startpoints_only -flat] {
        set inst_name [expr {[$pin is_top_level_port] ? "" : [[[sta::sta_to_db_pin $pin] getInst] getName]}]
        lappend starts [expr {[info exists register_branch($inst_name)] ? $register_branch($inst_name) : "other"}]
      }
      foreach pin [get_fanout -from [get_pins $cell/X] -endpoints_only -flat] {
        if {[$pin is_top_level_port]} {
          lappend ends other:port
          continue
        }
        set inst_name [[[sta::sta_to_db_pin $pin] getInst] getName]
        set name [expr {[info exists register_branch($inst_name)] ? $register_branch($inst_name) : "other"}]
        lappend ends $name:[get_property $pin lib_pin_name]
      }
      set starts [expr {$starts eq "" ? "-" : [join [lsort -unique $starts] ,]}]
      set ends [expr {$ends eq "" ? "-" : [join [lsort -unique $ends] ,]}]
      puts "DELAY $corner $cell $master $starts $ends"
      incr delay_count
    }
    puts "CELLS $corner $delay_count"
  }

  # Worst paths between each branch and the ungated registers of its clock
  foreach key [lsort [array names launch]] {
    lassign [split $key ,] clock_name name
    if {$name eq "root" || ![info exists launch($clock_name,root)] || ![info exists capture($key)]} {
      continue
    }
    foreach {direction from to} [list into $launch($clock_name,root) $capture($key) \
                                   out_of $launch($key) $capture($clock_name,root)] {
      foreach {check delay} {setup max hold min} {
        # Take the worst over the path groups, and setup and hold checks alone
        set slack none
        foreach path_end [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1] {
          set value [sta::time_sta_ui [$path_end slack]]
          if {[$path_end check_role] eq $check && ($slack eq "none" || $value < $slack)} {
            set slack $value
          }
        }
        puts "CROSS $corner $clock_name $name $direction $check $slack"
      }
    }
  }

  exit
}

# Run each corner and keep its branches and delay cells in the table
level_announce clock_gate_report database $::env(BUILD_DIR)/$::env(GATE_STAGE).odb parasitics \
  [expr {$::env(GATE_STAGE) eq "6_final" ? "$::env(SIGNOFF_DIR)/parasitics" : "$::env(BUILD_DIR)/$::env(GATE_STAGE).spef"}]
file mkdir $::env(GATE_OUT)
set table $::env(GATE_OUT)/table.txt
file delete -force $table
set records [list "# Clock gate branch table, level $level_name, database $::env(BUILD_DIR)/$::env(GATE_STAGE).odb" \
  "# BRANCH corner clock branch registers min_ns max_ns mean_ns \[gate_in_ns gate_out_ns\]" \
  "# DELAY corner cell master start_branches end_branch:pin" \
  "# CELLS corner delay_cells"]
foreach corner {slow fast} {
  puts "clock_gate_report: timing the clock branches at $corner"
  set ::env(GATE_CORNER) $corner
  if {[catch {exec openroad -exit -no_init -threads 4 $script 2>@1} output]} {
    puts [join [lrange [split $output "\n"] end-20 end] "\n"]
    puts "clock_gate_report: FAIL, the $corner session stopped"
    exit 1
  }
  foreach line [split $output "\n"] {
    if {[regexp {^(BRANCH|DELAY|CELLS) } $line]} {
      lappend records $line
    } elseif {[regexp {^CROSS (.*)$} $line -> entry]} {
      lappend crossings $entry
    } elseif {[regexp {^HOLD (.*)$} $line -> entry]} {
      lappend holds $entry
    }
  }
}
unset ::env(GATE_CORNER)
set handle [open $table w]
puts $handle [join $records "\n"]
close $handle
puts "clock_gate_report: wrote [expr {[llength $records] - 4}] records to $table"

if {[info exists crossings]} {
  puts ""
  puts [format "%-10s %-48s %-8s %-6s %-6s %10s" clock branch paths check corner "slack (ns)"]
  foreach entry [lsort -index 2 $crossings] {
    lassign $entry corner clock_name name direction check slack
    if {($check eq "setup" && $corner eq "slow") || ($check eq "hold" && $corner eq "fast")} {
      puts [format "%-10s %-48s %-8s %-6s %-6s %10s" $clock_name $name $direction $check $corner $slack]
    }
  }
}
if {[info exists holds]} {
  puts ""
  puts "Worst hold endpoints at fast, with the branch and clock arrival of launch and capture"
  puts [format "%-72s %8s  %-22s %8s  %-22s %8s" endpoint "slack" "launch branch" "clock" "capture branch" "clock"]
  foreach entry $holds {
    lassign $entry pin slack launch_branch launch_clock capture_branch capture_clock
    set short [lmap name [list $launch_branch $capture_branch] { regsub {^u_core\.(.*)\.u_cell$} $name {\1} }]
    puts [format "%-72s %8.3f  %-22s %8s  %-22s %8s" $pin $slack [lindex $short 0] $launch_clock \
      [lindex $short 1] $capture_clock]
  }
}

# Judge the table: the branch offsets at slow against the limit, and the delay cells on D paths
puts ""
set judge [file join [file dirname $script] clock_gate_judge.py]
if {[catch {exec python3 $judge --table $table >@stdout 2>@1} message options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} {
    puts "clock_gate_report: FAIL, the judge stopped: $message"
  }
  exit 1
}
