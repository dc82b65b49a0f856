# Placed-database check
source [file join [file dirname [file normalize [info script]]] level.tcl]
source $::env(FLOW_DIR)/lib/views.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_scan.odb"}]
set sdc_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FILE)}]
set failures 0
level_announce check_placed database $database constraints [join $sdc_files]

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

puts "check_placed: reading $database"
read_db $database
level_check_block check_placed $database
read_liberties

# Read the constraints and keep every warning they raise
foreach sdc $sdc_files {
  puts "check_placed: reading $sdc"
  sta::redirect_string_begin
  set read_failed [catch {read_sdc $sdc} read_error]
  set sdc_log [sta::redirect_string_end]
  if {$read_failed} {
    fail "$sdc does not read: $read_error"
  }
  foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail "$sdc: $line"
    }
  }
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Count endpoints that no constraint reaches
puts "check_placed: unconstrained endpoints"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
# Analog pads and forwarded-clock ports carry no data timing, so they are left out
set exempt {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend exempt [get_full_name $source]
  }
}
foreach port [get_ports -quiet {adc_ip adc_in adc_qp adc_qn adc_avdd* adc_avss*}] {
  lappend exempt [get_full_name $port]
}
set unconstrained 0
set listing 0
foreach line [split $setup_log "\n"] {
  if {[regexp {Warning: There (is|are) ([0-9]+) unconstrained endpoint} $line]} {
    set listing 1
  } elseif {$listing && [string trim $line] ne ""} {
    set endpoint [string trim $line]
    if {[lsearch -exact $exempt $endpoint] >= 0} {
      continue
    }
    if {[incr unconstrained] <= 10} {
      puts "  $endpoint"
    }
  }
}
if {$unconstrained > 0} {
  fail "$unconstrained unconstrained endpoints"
}

# Check that placement is legal
puts "check_placed: placement"
if {[catch {check_placement -verbose} placement_error]} {
  fail "check_placement: $placement_error"
}

# Check that every macro is placed, fixed and inside the core
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}

# Check that every supply reaches all its pins
foreach net {VDD VSS AVDD AVSS} {
  puts "check_placed: supply $net"
  if {[catch {check_power_grid -net $net} grid_error]} {
    fail "supply $net: $grid_error"
  }
}

if {$failures > 0} {
  puts "check_placed: FAIL ($failures)"
  exit 1
}
puts "check_placed: PASS"
