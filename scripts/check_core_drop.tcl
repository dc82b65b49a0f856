# Static drop on the core and ADC supplies
#
#   BLOCK=pictor8 openroad -threads 3 -exit -no_init scripts/check_core_drop.tcl
#
# DROP_ODB, DROP_SPEF, DROP_SAIF, DROP_OUT and DROP_FIGURES replace the defaults below. The SAIF
# comes from scripts/workload_saif.sh run at the same level.

source [file join [file dirname [file normalize [info script]]] level.tcl]
# Only the first part's drop maps go into the documents, so another part keeps them with its report
set defaults [list DROP_ODB $::env(BUILD_DIR)/6_final.odb DROP_SAIF build/activity/$level_name/workload.saif \
  DROP_OUT $level_checks/core_drop DROP_FIGURES [expr {$level_name eq "pictor" ? "doc/figures" : "$level_checks/core_drop"}] \
  SDC_FILE constraints/func.sdc ADC_VIEWS views/adc_dual10]
foreach {name value} $defaults {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
# The final database is the ECO stage's with supplies joined, so its parasitics are the ECO stage's
if {![info exists ::env(DROP_SPEF)]} {
  set ::env(DROP_SPEF) [file join [file dirname $::env(DROP_ODB)] 6_eco.spef]
}
set ::env(BUILD_DIR) [file dirname $::env(DROP_ODB)]
set out $::env(DROP_OUT)
set start [clock seconds]

set core_volts 1.08
set core_limit_pct 3.0
set adc_volts 1.2
set adc_current 9e-3
set adc_limit_pct 2.0

proc fail {message} {
  puts "check_core_drop: FAIL, $message"
  exit 1
}

proc progress {message} {
  puts [format "check_core_drop: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

level_announce check_core_drop database $::env(DROP_ODB) parasitics $::env(DROP_SPEF) activity $::env(DROP_SAIF) \
  constraints $::env(SDC_FILE)
foreach name {DROP_ODB DROP_SPEF DROP_SAIF SDC_FILE} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name) ($name)"
  }
}

# Check that the activity is the level's own workload run
set origin [file join [file dirname $::env(DROP_SAIF)] workload.txt]
if {![file exists $origin]} {
  fail "no $origin naming the level of $::env(DROP_SAIF)"
}
set handle [open $origin]
set run [string trim [read $handle]]
close $handle
if {[catch {dict get $run level} run_level] || [catch {dict get $run design} run_design]} {
  fail "$origin does not name a level and design file: $run"
}
if {$run_level ne $level_name || $run_design ne $::env(DESIGN_JSON)} {
  fail "$::env(DROP_SAIF) comes from level $run_level ($run_design), not $level_name ($::env(DESIGN_JSON))"
}
progress "activity of the workload run with $run"
file mkdir $out $::env(DROP_FIGURES)

# Load the layout at the slow corner
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
read_db $::env(DROP_ODB)
level_check_block check_core_drop $::env(DROP_ODB)
foreach lib $libs(slow) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(DROP_SPEF)
set block [ord::get_db_block]
progress "loaded $::env(DROP_ODB) with $::env(DROP_SPEF) at the slow corner"

# Read the workload's toggle counts, keyed by the RTL name below the chip's instance
set scope $level_bench_top.dut.
set scopes {}
set depth 0
set handle [open $::env(DROP_SAIF)]
while {[gets $handle line] >= 0} {
  set text [string trim $line]
  if {[regexp {^\(INSTANCE\s+(\S+)} $text -> name]} {
    lappend scopes [list $depth [string map {\\ {}} $name]]
  } elseif {[regexp {^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $text -> number unit]} {
    set timescale_ns [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
  } elseif {[regexp {^\(DURATION\s+(\d+)\)} $text -> duration]} {
  } elseif {[regexp {^\((\S+)\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\).*\(TC\s+(\d+)\)\)$} $text -> name high toggles]} {
    set path [join [lmap entry $scopes {lindex $entry 1}] .].[string map {\\ {}} $name]
    if {[string first $scope $path] == 0} {
      set saif([string range $path [string length $scope] end]) [list $toggles $high]
    }
  } elseif {[regexp {^\(\S+\s+\(T0} $text]} {
    fail "unread SAIF line: $text"
  }
  incr depth [expr {[regexp -all {\(} $text] - [regexp -all {\)} $text]}]
  while {[llength $scopes] > 0 && [lindex $scopes end 0] >= $depth} {
    set scopes [lrange $scopes 0 end-1]
  }
}
close $handle
if {![info exists duration] || ![info exists timescale_ns] || [array size saif] == 0} {
  fail "$::env(DROP_SAIF) gives no duration, time scale or signal below $scope"
}
set duration_ns [expr {$duration * $timescale_ns}]

# Synthesis packs an unpacked array into one word, named as the array or as its word 0, with
# element i at bit i * width (an array of single bits has width 1)
foreach key [array names saif {*\]\[*\]}] {
  if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $key -> base element bit]} {
    set width($base) [expr {[info exists width($base)] ? max($width($base), $bit + 1) : $bit + 1}]
  }
}
foreach key [array names saif {*\]\[*\]}] {
  if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $key -> base element bit]} {
    set flat [expr {$element * $width($base) + $bit}]
    foreach alias [list "$base\[$flat\]" "$base\[0\]\[$flat\]"] {
      if {![info exists saif($alias)]} {
        set saif($alias) $saif($key)
      }
    }
  }
}
foreach key [array names saif {*\]}] {
  if {[regexp {^(.*[^\]])\[(\d+)\]$} $key -> base bit] && ![info exists saif($base\[0\]\[$bit\])]} {
    set saif($base\[0\]\[$bit\]) $saif($key)
  }
}

proc annotate {pins toggles high} {
  set density [expr {double($toggles) / $::duration_ns}]
  set duty [expr {double($high) / ($::duration_ns / $::timescale_ns)}]
  set_power_activity -pins $pins -density $density -duty [expr {min(1.0, $duty)}]
}

# Flop outputs by register name: the cell is named after the register bit, with the cell type after '$'
set flops [get_cells -filter "ref_name =~ sg13g2_*df*" *]
set latches [get_cells -quiet -filter "ref_name =~ sg13g2_dl*" u_scan_lockup_*]
set named 0
foreach cell [concat $flops $latches] {
  set name [get_full_name $cell]
  regsub {\$.*$} $name {} key
  if {[info exists saif($key)]} {
    annotate [get_pins -of_objects $cell -filter "direction == output"] {*}$saif($key)
    incr named
    set parts [split $key .]
    for {set level [expr {[llength $parts] - 1}]} {$level >= 0} {incr level -1} {
      set prefix [join [lrange $parts 0 [expr {$level - 1}]] .]
      lappend scope_toggles($prefix) [lindex $saif($key) 0]
      lappend scope_high($prefix) [lindex $saif($key) 1]
    }
  } else {
    lappend unnamed $cell $key
  }
}

# Flops whose register is gone from the RTL or re-encoded by synthesis (state machines) take the
# mean of the named flops in the nearest scope that has any
set by_scope 0
foreach {cell key} [expr {[info exists unnamed] ? $unnamed : {}}] {
  set parts [split $key .]
  for {set level [expr {[llength $parts] - 1}]} {$level >= 0} {incr level -1} {
    set prefix [join [lrange $parts 0 [expr {$level - 1}]] .]
    if {[info exists scope_toggles($prefix)]} {
      set count [llength $scope_toggles($prefix)]
      annotate [get_pins -of_objects $cell -filter "direction == output"] \
        [expr {[tcl::mathop::+ {*}$scope_toggles($prefix)] / double($count)}] \
        [expr {[tcl::mathop::+ {*}$scope_high($prefix)] / double($count)}]
      incr by_scope
      break
    }
  }
}

# Outputs of the macros and of the cells that the RTL places by hand, as inst.pin
set pins_named 0
foreach key [array names saif] {
  set owner([join [lrange [split $key .] 0 end-1] .]) 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists owner($name)] || [string match {*$*} $name]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set key $name.[get_property $pin lib_pin_name]
    if {[info exists saif($key)]} {
      annotate $pin {*}$saif($key)
      incr pins_named
    }
  }
}

# Input ports by name; the clocks are the SDC's
set ports_named 0
foreach port [all_inputs] {
  set name [get_name $port]
  if {[info exists saif($name)] && ![sta::is_clock_src [sta::get_port_pin $port]]} {
    set density [expr {double([lindex $saif($name) 0]) / $duration_ns}]
    set duty [expr {double([lindex $saif($name) 1]) / ($duration_ns / $timescale_ns)}]
    set_power_activity -input_ports $port -density $density -duty [expr {min(1.0, $duty)}]
    incr ports_named
  }
}

# OpenSTA gives the tie cells' outputs an undefined activity (up to 1e12 toggles a second), and the
# analog pads, which pass pad to padres both ways, an infinite one. Neither carries logic switching.
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_tie*" *] \
  -filter "direction == output"] -density 0
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_IOPadAnalog" *]] -density 0
set_power_activity -pins [get_pins -of_objects [get_cells u_adc] -filter "name =~ analog_*"] -density 0

set flop_count [expr {[llength $flops] + [llength $latches]}]
set activity [format "workload SAIF %s (%.3f ms): %d of %d flops and latches by register name (%.1f%%),\
%d by their scope's mean, %d macro and hand-placed cell outputs, %d input ports" $::env(DROP_SAIF) \
  [expr {$duration_ns / 1e6}] $named $flop_count [expr {100.0 * $named / $flop_count}] $by_scope \
  $pins_named $ports_named]
progress "activity from the $activity"
if {$named + $by_scope != $flop_count} {
  fail "[expr {$flop_count - $named - $by_scope}] flops have no activity"
}

# Power at the slow corner
report_power > $out/power.txt
set handle [open $out/power.txt]
set text [read $handle]
close $handle
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total] || \
      ![string is double -strict $total] || $total in {inf -inf nan NaN}} {
    fail "no finite $group power in $out/power.txt"
  }
  set power($group) $total
}
progress [format "power %.2f mW (sequential %.2f, combinational %.2f, clock %.2f, macros %.2f, pads %.2f)" \
  [expr {1e3 * $power(Total)}] [expr {1e3 * $power(Sequential)}] [expr {1e3 * $power(Combinational)}] \
  [expr {1e3 * $power(Clock)}] [expr {1e3 * $power(Macro)}] [expr {1e3 * $power(Pad)}]]

# The output pads drive the board from the I/O supply, so their pad pins are held still for the grid.
# The input pads' drivers into the core stay on it.
set_power_activity -pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_IOPadOut*" *] \
  -filter "direction == output"] -density 0

# The flow's set_layer_rc leaves its timing estimates in the database (Metal1 at 1.37 ohm a square
# against 0.135, vias at a tenth), so the grid takes the technology LEF's resistances
set handle [open $tech_lef]
set layer ""
while {[gets $handle line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
close $handle

# Feed each net at the bond pads of its supply pads: the pad cell joins its pins ideally, and the
# pad ring's own bus, its stubs to the core ring and the grid carry the drop
proc sources {net pattern volts} {
  set file $::out/$net.vsrc
  set handle [open $file w]
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match IO_BOND_$pattern [$inst getName]]} {
      set box [$inst getBBox]
      puts $handle [format "%.3f,%.3f,%.3f,%g" [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [ord::dbu_to_microns [$box getDX]] $volts]
      incr count
    }
  }
  close $handle
  if {$count == 0} {
    fail "no bond pad IO_BOND_$pattern for $net"
  }
  return $file
}

# Solve one net and return its worst drop in volts and its load in watts
proc solve {net pattern volts} {
  set vsrc [sources $net $pattern $volts]
  tee -quiet -variable report [list analyze_power_grid -net $net -vsrc $vsrc -voltage_file $::out/$net.voltage.csv]
  set handle [open $::out/$net.ir.txt w]
  puts -nonewline $handle $report
  close $handle
  if {![regexp {Worstcase IR drop:\s+(\S+)\s+V} $report -> drop] || ![regexp {Total power\s+:\s+(\S+)\s+W} $report -> load] || \
      ![string is double -strict $drop] || ![string is double -strict $load] || $load <= 0.0} {
    fail "no drop or load for $net in $::out/$net.ir.txt"
  }
  progress [format "%s worst drop %.2f mV at %.2f mW" $net [expr {1e3 * $drop}] [expr {1e3 * $load}]]
  return [list $drop $load]
}

set_pdnsim_net_voltage -net VDD -voltage $core_volts
lassign [solve VDD u_pad_vdd_* $core_volts] drop(VDD) load(VDD)
lassign [solve VSS u_pad_vss_* 0] drop(VSS) load(VSS)

# The ADC's own supply, with its 9 mA as the load of u_adc. A ground net takes its current as power
# over the voltage of a power net, and which of several it takes is not defined, so the core net is
# set to the ADC's supply before AVSS.
set_pdnsim_net_voltage -net AVDD -voltage $adc_volts
set_pdnsim_inst_power -inst u_adc -power [expr {$adc_volts * $adc_current}]
lassign [solve AVDD u_pad_adc_avdd_* $adc_volts] drop(AVDD) load(AVDD)
set_pdnsim_net_voltage -net VDD -voltage $adc_volts
lassign [solve AVSS u_pad_adc_avss_* 0] drop(AVSS) load(AVSS)

# The strap model of the ADC supply, told to ignore sign-off's IR files
if {[catch {exec openroad -python -exit scripts/check_adc_supply.py $::env(DROP_ODB) --level $level_name --ir $out/no_ir 2>@1} text]} {
  puts $text
}
foreach net {AVDD AVSS} {
  if {![regexp "check_adc_supply: $net drop (\\S+) mV" $text -> strap($net)]} {
    fail "check_adc_supply.py gave no drop for $net"
  }
}

# Drop map of each core net: the worst cell pin in each tile
set tile 20.0
foreach net {VDD VSS} {
  array unset worst
  set core [$block getCoreArea]
  lassign [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $v}] \
    core_left core_bottom core_right core_top
  set handle [open $out/$net.voltage.csv]
  gets $handle
  set pins 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    lassign $fields inst terminal layer x y volts
    if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $volts]} {
      fail "unread line in $out/$net.voltage.csv: $line"
    }
    if {$x < $core_left || $x > $core_right || $y < $core_bottom || $y > $core_top} {
      continue
    }
    set value [expr {1e3 * ($net eq "VDD" ? $core_volts - $volts : $volts)}]
    set cell "[expr {int($x / $tile)}] [expr {int($y / $tile)}]"
    if {![info exists worst($cell)] || $value > $worst($cell)} {
      set worst($cell) $value
    }
    incr pins
  }
  close $handle
  if {$pins == 0} {
    fail "no pin voltage in $out/$net.voltage.csv"
  }
  set handle [open $out/$net.map.csv w]
  set die [$block getDieArea]
  puts $handle "die,[join [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $v}] ,],,"
  puts $handle "core,[join [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $v}] ,],,"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set corners [join [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}] ,]
    if {[[$inst getMaster] isBlock]} {
      puts $handle "macro,$corners,,[$inst getName]"
    } elseif {[string match [expr {$net eq "VDD" ? "u_pad_vdd_*" : "u_pad_vss_*"}] [$inst getName]]} {
      puts $handle "pad,$corners,,[$inst getName]"
    }
  }
  foreach cell [array names worst] {
    lassign $cell i j
    puts $handle [format "tile,%.1f,%.1f,%.1f,%.1f,%.3f," [expr {$i * $tile}] [expr {$j * $tile}] \
      [expr {($i + 1) * $tile}] [expr {($j + 1) * $tile}] $worst($cell)]
  }
  close $handle
  set image $::env(DROP_FIGURES)/core_drop_[string tolower $net].png
  set title [format "%s static drop, slow corner %.2f V, %.1f mW, limit %.1f mV" $net $core_volts \
    [expr {1e3 * $load($net)}] [expr {10.0 * $core_volts * $core_limit_pct}]]
  exec klayout -zz -r scripts/drop_map.py -rd scene=$out/$net.map.csv -rd image=$image -rd title=$title 2>@1
  progress "wrote $image"
}

# Report and verdict
set failed 0
set lines [list "Static drop of $::env(DROP_ODB), slow corner, parasitics $::env(DROP_SPEF)" \
  "Activity: $activity" \
  [format "Power: %.2f mW in all (sequential %.2f, combinational %.2f, clock %.2f, macros %.2f, pads %.2f)" \
    [expr {1e3 * $power(Total)}] [expr {1e3 * $power(Sequential)}] [expr {1e3 * $power(Combinational)}] \
    [expr {1e3 * $power(Clock)}] [expr {1e3 * $power(Macro)}] [expr {1e3 * $power(Pad)}]] \
  "" [format "%-5s %8s %9s %11s %9s %10s %7s" net supply "load mW" "drop mV" "drop %" "limit %" verdict]]
foreach {net supply limit} [list VDD $core_volts $core_limit_pct VSS $core_volts $core_limit_pct \
    AVDD $adc_volts $adc_limit_pct AVSS $adc_volts $adc_limit_pct] {
  set share [expr {100.0 * $drop($net) / $supply}]
  set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
  if {$share > $limit} {
    set failed 1
  }
  set line [format "%-5s %8.2f %9.2f %11.2f %9.3f %10.1f %7s" $net $supply [expr {1e3 * $load($net)}] \
    [expr {1e3 * $drop($net)}] $share $limit $verdict]
  if {[info exists strap($net)]} {
    append line [format "   (straps alone, check_adc_supply.py: %s mV)" $strap($net)]
  }
  lappend lines $line
}
lappend lines "" [format "Runtime %d s" [expr {[clock seconds] - $start}]]
set handle [open $out/core_drop.txt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
puts [expr {$failed ? "check_core_drop: FAIL" : "check_core_drop: PASS"}]
exit $failed
