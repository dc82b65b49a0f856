# Spare cell check

set script [file normalize [info script]]
source [file join [file dirname $script] level.tcl]
# Only the first part carries a metal patch. SPARE_PATCH=none checks a layout in which no spare is used.
set defaults [list SPARE_ODB $::env(BUILD_DIR)/6_final.odb SPARE_OUT $level_checks/spares \
  SPARE_PATCH [expr {$level_name eq "pictor" ? "flow/revision1/changes.txt" : "none"}] SPARE_APPLY_PATCH 0 \
  ADC_VIEWS views/adc_dual10]
foreach {name value} $defaults {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set cases_dir [file join [file dirname [file dirname $script]] tests cases spares]
set out $::env(SPARE_OUT)
set start [clock seconds]

# Distance from a register's centre to the nearest cell of a cluster. The 222 um grid leaves
# every point of an open square within 157 um of a site's centre, and so nearer to its cells.
set distance_limit 160.0

set register_patterns {sg13g2_sdf* sg13g2_df*}
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set tie_fanout_limit 8

proc progress {message} {
  puts [format "check_spares: %s (%d s)" $message [expr {[clock seconds] - $::start}]]
}

# Print a report line and keep it for report.txt
proc say {line} {
  puts $line
  lappend ::report $line
}

proc problem {section message} {
  lappend ::problems [list $section $message]
  say "check_spares: FAIL $section: $message"
}

proc plural {count word} {
  return "$count $word[expr {$count == 1 ? {} : {s}}]"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc is_register {master} {
  foreach pattern $::register_patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# List the other pins on the net of a pin, and count its top ports
proc other_pins {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list {} 0]
  }
  set others {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend others $other
    }
  }
  return [list $others [llength [$net getBTerms]]]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# List the supply pins that are off their supply nets
proc loose_supply {inst} {
  set loose {}
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose [[$iterm getMTerm] getName]
    }
  }
  return $loose
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Name the drivers of a net: output pins, and top ports that drive into the block
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend found [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc listed {inst_name pin} {
  return [dict exists $::patch_pins "$inst_name $pin"]
}

# Describe each pin of a spare that is off its tied state, leaving out the pins that the patch
# list names. A tie is off when its net reaches a pin that neither the plan nor the list puts there.
proc off_plan_pins {inst} {
  global planned_names patch_pins spare_ties
  set name [$inst getName]
  if {![dict exists $planned_names $name]} {
    return {}
  }
  lassign [dict get $planned_names $name] cluster suffix master pins
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[listed $name $pin]} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {[$iterm getIoType] eq "INPUT"} {
      set tie "no tie"
      set expected {}
      foreach {tie_name tie_master tie_pin} $spare_ties {
        if {[dict exists $pins $pin] && [dict get $pins $pin] eq $tie_name} {
          set tie ${cluster}_tie_$tie_name
          set expected [list $tie/$tie_pin]
        }
      }
      if {$net eq "NULL" || [drivers $net] ne $expected} {
        lappend found "$pin on $net_name, planned on $tie"
      }
      continue
    }
    lassign [other_pins $iterm] loads ports
    if {![string match tie_* $suffix]} {
      if {[llength $loads] || $ports} {
        lappend found "$pin drives $net_name with [expr {[llength $loads] + $ports}] other pins"
      }
      continue
    }
    set tie [string range $suffix 4 end]
    foreach load $loads {
      set load_name [[$load getInst] getName]
      set load_pin [[$load getMTerm] getName]
      set planned 0
      if {[dict exists $planned_names $load_name]} {
        lassign [dict get $planned_names $load_name] load_cluster load_suffix load_master load_pins
        set planned [expr {$load_cluster eq $cluster && [dict exists $load_pins $load_pin] \
          && [dict get $load_pins $load_pin] eq $tie}]
      }
      if {!$planned && !([listed $load_name $load_pin] && [dict get $patch_pins "$load_name $load_pin"] eq $net_name)} {
        lappend found "$pin reaches [pin_name $load] on $net_name"
      }
    }
    if {$ports} {
      lappend found "$pin reaches $ports top ports"
    }
  }
  return $found
}

# Read the patch list as {verb instance pin net line}, with an empty net for a disconnect and no
# instance or pin for a reroute. Names are OpenDB names, so a bracket keeps its backslash and a
# line is split on white space only.
proc read_patch {path} {
  set changes {}
  set seen {}
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    lassign $fields verb inst_name pin net_name
    if {$verb eq "connect" && [llength $fields] == 4} {
      set change [list connect $inst_name $pin $net_name $number]
    } elseif {$verb eq "disconnect" && [llength $fields] == 3} {
      set change [list disconnect $inst_name $pin {} $number]
    } elseif {$verb eq "reroute" && [llength $fields] == 2} {
      lappend changes [list reroute {} {} $inst_name $number]
      continue
    } else {
      problem patch "$path line $number is not a change: [string trim $line]"
      continue
    }
    if {[dict exists $seen "$inst_name $pin"]} {
      problem patch "$path line $number changes $inst_name/$pin again, after line [dict get $seen "$inst_name $pin"]"
      continue
    }
    dict set seen "$inst_name $pin" $number
    lappend changes $change
  }
  close $handle
  if {![llength $changes]} {
    problem patch "$path holds no change"
  }
  return $changes
}

# Find spare instances by name, sorted, for the faulty cases
proc spare_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix$pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Run one section, and count an error inside it as a problem
proc section {name title body} {
  say ""
  say "== $title"
  if {[catch {uplevel #0 $body} message]} {
    problem $name "the section stopped: $message"
  }
}

# Run every faulty case on a fresh read of the database
if {[info exists ::env(SPARE_SELF_TEST)] && $::env(SPARE_SELF_TEST) eq "1"} {
  set cases {
    input_untied ties
    output_loaded outputs
    member_missing members
    flop_scan_enable scan
    cluster_in_halo keepouts
    register_far distance
    dont_touch_cleared dont_touch
    revision_apart revision
    plan_altered plan
    spare_unlisted used
    used_pin_moved patch
    revision_low_kept revision
    patch_unparsed patch
    patch_missing patch
  }
  set ::env(SPARE_SELF_TEST) 0
  set patch $::env(SPARE_PATCH)
  set wrong {}
  if {$patch eq "none"} {
    puts "check_spares: self-test FAIL, its cases need a patch list that uses a spare"
    exit 1
  }

  # Compare the case files with the list, leaving out the patch setup and the case that has no file
  set files [glob -nocomplain -directory $cases_dir *.tcl *.txt]
  set names [lmap file $files {file rootname [file tail $file]}]
  set names [lsearch -all -inline -not -regexp $names {^(README|apply_patch)$}]
  if {[lsort $names] ne [lsort [lsearch -all -inline -not [dict keys $cases] patch_missing]]} {
    puts "check_spares: the cases in $cases_dir differ from the list here"
    lappend wrong listing
  }
  file mkdir $out
  level_announce check_spares database $::env(SPARE_ODB) "patch list" $patch "self-test folder" $out
  puts "check_spares: self-test on $::env(SPARE_ODB) with the patch list $patch"
  if {$::env(SPARE_APPLY_PATCH) eq "1"} {
    puts "check_spares: each run applies the patch list to the database first"
  }
  foreach {name expected} [concat clean PASS $cases] {
    set case_start [clock seconds]
    set case_out [file join $out $name]
    set log [file join $out $name.log]
    file mkdir $case_out
    set ::env(SPARE_OUT) $case_out
    set ::env(SPARE_PATCH) $patch
    unset -nocomplain ::env(SPARE_CASE)
    if {$name eq "patch_missing"} {
      set ::env(SPARE_PATCH) [file join $case_out absent.txt]
    } elseif {[file exists [file join $cases_dir $name.txt]]} {
      set ::env(SPARE_PATCH) [file join $cases_dir $name.txt]
    } elseif {$name ne "clean"} {
      set ::env(SPARE_CASE) [file join $cases_dir $name.tcl]
    }
    set status 0
    if {[catch {exec openroad -exit -no_init -threads 1 $script > $log 2>@1} message options]} {
      set status [expr {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
    }
    set text [read [set handle [open $log]]]
    close $handle
    set verdict [lindex [regexp -all -inline -line {^check_spares: (?:PASS|FAIL \(\d+ problems?\))$} $text] end]
    if {$expected eq "PASS"} {
      set right [expr {$status == 0 && $verdict eq "check_spares: PASS"}]
    } else {
      set right [expr {$status != 0 && [string match "check_spares: FAIL (*" $verdict] \
        && [regexp -line "^check_spares: FAIL $expected: " $text]}]
    }
    puts [format "check_spares: case %-20s %-34s exit %d, %s (%d s)" $name \
      [expr {$verdict eq "" ? "no verdict" : [string range $verdict 14 end]}] $status \
      [expr {$right ? "as expected" : "NOT as expected, see $log"}] [expr {[clock seconds] - $case_start}]]

    # Show the faults of the expected section first
    set lines [regexp -all -inline -line {^check_spares: FAIL \S+: .*$} $text]
    set ordered [concat [lsearch -all -inline -glob $lines "check_spares: FAIL $expected: *"] \
      [lsearch -all -inline -not -glob $lines "check_spares: FAIL $expected: *"]]
    foreach line [lrange $ordered 0 2] {
      puts "    [string range $line 14 end]"
    }
    if {[llength $ordered] > 3} {
      puts "    and [expr {[llength $ordered] - 3}] more"
    }
    if {!$right} {
      lappend wrong $name
    }
  }
  if {[llength $wrong]} {
    puts "check_spares: self-test FAIL, [join $wrong {, }] did not end as expected"
    exit 1
  }
  puts "check_spares: self-test PASS ([expr {[clock seconds] - $start}] s)"
  exit 0
}

set report {}
set problems {}

# Stop at once on a patch list that is missing or has a line that is not a change
set patch_file $::env(SPARE_PATCH)
set patch_changes {}
set patch_pins {}
level_announce check_spares database $::env(SPARE_ODB) "patch list" $patch_file output $out
if {$patch_file eq "none"} {
  progress "no patch list, so no spare may be used"
} elseif {![file isfile $patch_file]} {
  problem patch "no patch list $patch_file"
} elseif {[catch {read_patch $patch_file} patch_changes]} {
  problem patch "$patch_file could not be read: $patch_changes"
  set patch_changes {}
}
if {[llength $problems]} {
  puts "check_spares: FAIL ([plural [llength $problems] problem])"
  exit 1
}
if {![file exists $::env(SPARE_ODB)]} {
  puts "check_spares: FAIL, no database $::env(SPARE_ODB)"
  exit 1
}

# Load the layout and the plan
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/spares.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/spares.tcl
read_db $::env(SPARE_ODB)
level_check_block check_spares $::env(SPARE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
progress "loaded $::env(SPARE_ODB)"

# Index the listed pins, and take the spares among them as used
set used_spares {}
foreach change $patch_changes {
  lassign $change verb inst_name pin net_name
  if {$verb eq "reroute"} {
    continue
  }
  dict set patch_pins "$inst_name $pin" $net_name
  if {[string match $spare_prefix* $inst_name] && $inst_name ni $used_spares} {
    lappend used_spares $inst_name
  }
}
if {$patch_file ne "none"} {
  progress "[plural [llength $patch_changes] change] in $patch_file, naming [plural [llength $used_spares] {spare cell}]"
}

if {$::env(SPARE_APPLY_PATCH) eq "1"} {
  progress "applying the patch list in this session"
  if {[catch {source [file join $cases_dir apply_patch.tcl]} message]} {
    puts "check_spares: FAIL patch: applying $patch_file stopped: $message"
    puts "check_spares: FAIL (1 problem)"
    exit 1
  }
}
if {[info exists ::env(SPARE_CASE)] && $::env(SPARE_CASE) ne ""} {
  progress "applying $::env(SPARE_CASE)"
  if {[catch {source $::env(SPARE_CASE)} message]} {
    puts "check_spares: FAIL case: $::env(SPARE_CASE) stopped: $message"
    puts "check_spares: FAIL (1 problem)"
    exit 1
  }
}
file mkdir $out

say "Spare cells of $::env(SPARE_ODB)"
say [format "Grid pitch %.1f um, offset %.1f um, cluster box %.1f x %.1f um" $spare_pitch $spare_offset {*}$spare_box]

# List the members of one cluster with their cells and input ties
set plan {}
foreach {tie master pin} $spare_ties {
  lappend plan tie_$tie $master {}
}
foreach {name master pins} $spare_cells {
  lappend plan $name $master $pins
}
if {[catch {spare_sites} sites]} {
  puts "check_spares: FAIL, no spare sites from the plan: $sites"
  exit 1
}
say "[llength $sites] planned clusters of [expr {[llength $plan] / 3}] cells"

section plan "Plan against the grid" {
  set grid_points 0
  set moved 0
  foreach point [spare_grid] {
    lassign $point column row x y clear
    set grid_point(x${column}_y${row}) [list $x $y $clear]
    incr grid_points
  }
  foreach site $sites {
    lassign $site column row x y
    set key x${column}_y${row}
    if {[info exists seen($key)]} {
      problem plan "grid point $key holds two sites"
      continue
    }
    set seen($key) 1
    if {![info exists grid_point($key)]} {
      problem plan "site $key is not a grid point"
      continue
    }
    lassign $grid_point($key) gx gy clear
    if {$clear && (abs($x - $gx) > 0.01 || abs($y - $gy) > 0.01)} {
      problem plan [format "site %s at (%.2f, %.2f) is off its clear grid point (%.2f, %.2f)" $key $x $y $gx $gy]
    } elseif {!$clear} {
      incr moved
      if {abs($x - $gx) > $spare_pitch / 2 || abs($y - $gy) > $spare_pitch / 2} {
        problem plan [format "site %s at (%.2f, %.2f) lies over half a pitch from its grid point" $key $x $y]
      }
    }
  }
  foreach key [lsort -dictionary [array names grid_point]] {
    if {[lindex $grid_point($key) 2] && ![info exists seen($key)]} {
      problem plan "clear grid point $key holds no site"
    }
  }
  say "$grid_points grid points, [expr {[llength $sites] - $moved}] sites on clear points, $moved moved off blocked points"
}

section members "Clusters against the plan" {
  set planned_names {}
  set planned_count {}
  set found_count {}
  set clusters {}
  set spares {}
  foreach site $sites {
    lassign $site column row x y
    set cluster ${spare_prefix}x${column}_y${row}
    set site_of($cluster) [list $x $y]
    lappend clusters $cluster
    set missing {}
    foreach {suffix master pins} $plan {
      set name ${cluster}_$suffix
      dict set planned_names $name [list $cluster $suffix $master $pins]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend missing "$name ($master)"
        continue
      }
      if {[[$inst getMaster] getName] ne $master} {
        problem members "$name is [[$inst getMaster] getName], planned $master"
      }
      lappend members($cluster) $inst
    }

    # Name a whole missing cluster once
    if {[llength $missing] == [llength $plan] / 3} {
      problem members [format "cluster %s at (%.2f, %.2f) is missing" $cluster $x $y]
    } else {
      foreach name $missing {
        problem members "$name is missing"
      }
    }
  }

  # Sort every spare instance into its cluster
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} {
      continue
    }
    lappend spares $inst
    set master [[$inst getMaster] getName]
    if {![dict exists $planned_names $name]} {
      problem members "$name ($master) is not in the plan"
      set cluster [expr {[regexp "^(${spare_prefix}x\\d+_y\\d+)_" $name -> found] ? $found : "-"}]
    } else {
      set cluster [lindex [dict get $planned_names $name] 0]
    }
    set cluster_of($name) $cluster
    dict incr found_count $master
  }

  # Count by cell
  foreach {suffix master pins} $plan {
    dict incr planned_count $master [llength $sites]
  }
  say [format "%-20s %8s %8s %10s" cell planned found "area (um2)"]
  set total_area 0.0
  set total_found 0
  foreach master [lsort -unique [concat [dict keys $planned_count] [dict keys $found_count]]] {
    set count [expr {[dict exists $found_count $master] ? [dict get $found_count $master] : 0}]
    set planned [expr {[dict exists $planned_count $master] ? [dict get $planned_count $master] : 0}]
    set cell [$db findMaster $master]
    set area [expr {$count * [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
    set total_area [expr {$total_area + $area}]
    incr total_found $count
    say [format "%-20s %8d %8d %10.1f" $master $planned $count $area]
  }
  say [format "%-20s %8d %8d %10.1f" total [expr {[llength $sites] * [llength $plan] / 3}] $total_found $total_area]
  if {![llength $spares]} {
    problem members "the database holds no spare cells"
  }
}

section patch "Pins named by the patch list" {
  say [expr {$patch_file eq "none" ? "No patch list" : "[plural [llength $patch_changes] change] in $patch_file"}]
  set matched 0
  set rerouted 0
  foreach change $patch_changes {
    lassign $change verb inst_name pin net_name number

    # Check only that a rerouted net is there, since its pins stay as they were
    if {$verb eq "reroute"} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        problem patch "line $number reroutes $net_name, which is not in the database"
      } elseif {[llength [drivers $net]] != 1} {
        problem patch "line $number reroutes $net_name, which has [llength [drivers $net]] drivers"
      } else {
        incr rerouted
      }
      continue
    }
    set where "line $number, $inst_name/$pin"
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      problem patch "$where: no such instance"
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      problem patch "$where: [[$inst getMaster] getName] has no such pin"
      continue
    }
    set net [$iterm getNet]
    if {$verb eq "disconnect"} {
      if {$net ne "NULL"} {
        problem patch "$where is on [$net getName], listed as open"
      } else {
        incr matched
      }
      continue
    }
    if {$net eq "NULL"} {
      problem patch "$where is open, listed on $net_name"
      continue
    }
    if {[$net getName] ne $net_name} {
      problem patch "$where is on [$net getName], listed on $net_name"
      continue
    }

    # Check that the listed net is driven once and has a load
    set sources [drivers $net]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [llength $sources]}]
    if {[llength $sources] != 1} {
      problem patch "$where: $net_name has [llength $sources] drivers ([join $sources {, }])"
    } elseif {$loads < 1} {
      problem patch "$where: $net_name has no load"
    } else {
      incr matched
    }
  }
  say "[plural [llength $used_spares] {used spare}], [plural $matched {listed pin}] as listed, [plural $rerouted {rerouted net}] found"
  if {[llength $used_spares]} {
    say [format "%-28s %-16s %-6s %s" "used spare" cell pin net]
    foreach inst_name $used_spares {
      set inst [$block findInst $inst_name]
      set cell [expr {$inst eq "NULL" ? "missing" : [[$inst getMaster] getName]}]
      foreach change $patch_changes {
        lassign $change verb listed_inst pin net_name
        if {$listed_inst eq $inst_name} {
          say [format "%-28s %-16s %-6s %s" $inst_name $cell $pin [expr {$verb eq "disconnect" ? "open" : $net_name}]]
        }
      }
    }
  }
}

section used "Spares in their tied state" {
  set off 0
  foreach inst $spares {
    set faults [off_plan_pins $inst]
    if {![llength $faults]} {
      continue
    }
    incr off
    set name [$inst getName]
    if {$name in $used_spares} {
      foreach fault $faults {
        problem used "$name, used, has $fault, which the patch list does not name"
      }
    } else {
      problem used "$name is off its tied state ([join [lrange $faults 0 2] {, }]), but the patch list does not name it"
    }
  }
  say "[expr {[llength $spares] - $off}] spare cells tied as planned or changed only as listed"
}

section ties "Inputs on their cluster's ties" {
  set tied 0
  set tie_nets 0
  foreach {name entry} $planned_names {
    lassign $entry cluster suffix master pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }

    # Check each input against its planned tie
    array unset pin_tie
    array set pin_tie $pins
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[listed $name $pin]} {
        continue
      }
      if {![info exists pin_tie($pin)]} {
        problem ties "[pin_name $iterm] has no tie in the plan"
        continue
      }
      set driver_name ${cluster}_tie_$pin_tie($pin)
      set net [$iterm getNet]
      set driver {}
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "OUTPUT"} {
            lappend driver [[$other getInst] getName]
          }
        }
      }
      if {$net eq "NULL"} {
        problem ties "[pin_name $iterm] is unconnected, planned on $driver_name"
      } elseif {$driver ne [list $driver_name]} {
        problem ties "[pin_name $iterm] is on [$net getName], driven by [expr {[llength $driver] ? [join $driver {, }] : {nothing}}], planned $driver_name"
      } else {
        incr tied
      }
    }

    # Check that each tie net reaches only inputs of its own cluster
    if {[string match tie_* $suffix]} {
      set output [output_pin $inst]
      set net [$output getNet]
      if {$net eq "NULL"} {
        problem ties "$name drives no net"
        continue
      }
      incr tie_nets
      lassign [other_pins $output] loads ports
      if {$ports} {
        problem ties "[$net getName] of $name reaches a top port"
      }
      foreach load $loads {
        set load_name [[$load getInst] getName]
        if {[listed $load_name [[$load getMTerm] getName]]} {
          continue
        }
        if {![info exists cluster_of($load_name)] || $cluster_of($load_name) ne $cluster || [$load getIoType] ne "INPUT"} {
          problem ties "[$net getName] of $name reaches [pin_name $load] outside its cluster's inputs"
        }
      }
      if {[llength $loads] > $tie_fanout_limit} {
        problem ties "[$net getName] of $name drives [llength $loads] pins, over $tie_fanout_limit"
      }
    }
  }
  say "$tied spare inputs on their planned tie, $tie_nets tie nets"
}

section supply "Supply pins" {
  set supplied 0
  foreach inst $spares {
    set loose [loose_supply $inst]
    if {[llength $loose]} {
      problem supply "[$inst getName] has [join $loose {, }] off the supply nets"
    } else {
      incr supplied
    }
  }
  say "$supplied spare cells on the supply nets"
}

section outputs "Outputs unloaded" {
  set free 0
  foreach inst $spares {
    if {[[$inst getMaster] getName] in $tie_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [listed [$inst getName] [[$iterm getMTerm] getName]]} {
        continue
      }
      lassign [other_pins $iterm] loads ports
      if {[llength $loads] || $ports} {
        set names [lmap load [lrange $loads 0 2] {pin_name $load}]
        problem outputs "[pin_name $iterm] drives [[$iterm getNet] getName] with [expr {[llength $loads] + $ports}] other pins ([join $names {, }])"
      } else {
        incr free
      }
    }
  }
  say "$free spare outputs unloaded, besides those that the patch list names"
}

section scan "Scan chains" {
  set pad [$block findInst u_pad_scan_en]
  set scan_en_net [expr {$pad eq "NULL" ? "NULL" : [[$pad findITerm p2c] getNet]}]
  if {$scan_en_net eq "NULL"} {
    problem scan "no scan enable net on u_pad_scan_en/p2c"
  } else {
    # Follow the scan enable through its buffers, but never through a spare
    set tree [list $scan_en_net]
    set pins 0
    for {set index 0} {$index < [llength $tree]} {incr index} {
      set net [lindex $tree $index]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        incr pins
        if {[string match $spare_prefix* [$inst getName]]} {
          problem scan "[pin_name $iterm] is on the scan enable net [$net getName]"
          continue
        }
        if {[$iterm getIoType] eq "INPUT" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
          set next [[output_pin $inst] getNet]
          if {$next ne "NULL" && $next ni $tree} {
            lappend tree $next
          }
        }
      }
    }
    say "Scan enable from [$scan_en_net getName], [llength $tree] nets, $pins pins"
  }

  # Hold SCD and SCE of each spare flop to its own ties, and Q to no load
  set flops 0
  foreach inst $spares {
    if {![is_register [[$inst getMaster] getName]]} {
      continue
    }
    incr flops
    set cluster $cluster_of([$inst getName])
    set own_nets [lmap {tie master pin} $spare_ties {string cat ${cluster}_$tie}]
    foreach pin {SCD SCE Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        problem scan "[$inst getName] has no pin $pin"
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [listed [$inst getName] $pin]} {
        continue
      }
      lassign [other_pins $iterm] others ports
      if {$pin eq "Q"} {
        if {[llength $others] || $ports} {
          problem scan "[pin_name $iterm] is on [$net getName], which reaches [pin_name [lindex $others 0]]"
        }
      } elseif {[$net getName] ni $own_nets} {
        problem scan "[pin_name $iterm] is on [$net getName], not a tie net of $cluster"
      }
    }
  }
  say "$flops spare flops out of every chain"
}

section keepouts "Keep-outs, halos and core" {
  set keepouts [spare_keepouts]
  set core [$block getCoreArea]
  lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] cx0 cy0 cx1 cy1
  say "[llength $keepouts] keep-out boxes, core ($cx0, $cy0) to ($cx1, $cy1)"
  set clear 0
  foreach inst $spares {
    if {![$inst isPlaced]} {
      problem keepouts "[$inst getName] is not placed"
      continue
    }
    lassign [box_um $inst] x0 y0 x1 y1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
      problem keepouts "[$inst getName] at ($x0, $y0) lies outside the core"
      continue
    }
    set inside {}
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        set inside $keepout
        break
      }
    }
    if {[llength $inside]} {
      problem keepouts "[$inst getName] at ($x0, $y0) overlaps the keep-out ([join $inside {, }])"
    } else {
      incr clear
    }
  }
  say "$clear spare cells clear of every keep-out"
}

section dont_touch "dont_touch" {
  set marked 0
  foreach inst $spares {
    set flop [is_register [[$inst getMaster] getName]]
    if {[$inst isDoNotTouch] == $flop} {
      problem dont_touch "[$inst getName] [expr {$flop ? {is a flop with dont_touch} : {lacks dont_touch}}]"
    } else {
      incr marked
    }
  }
  foreach inst $spares {
    if {[[$inst getMaster] getName] ni $tie_masters} {
      continue
    }
    set net [[output_pin $inst] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      problem dont_touch "tie net [$net getName] lacks dont_touch"
    }
  }
  say "$marked spare cells marked as planned"
}

section distance "Register to cluster distance" {
  # Find the centre and spread of each cluster, and its offset from the site
  set centres {}
  set widest {0 0 -}
  set farthest {0 -}
  foreach cluster [lsort -dictionary [array names members]] {
    set boxes {}
    foreach inst $members($cluster) {
      if {[$inst isPlaced]} {
        lappend boxes [box_um $inst]
      }
    }
    if {![llength $boxes]} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    lappend centres [list $cluster $x $y $x0 $y0 $x1 $y1]
    if {($x1 - $x0) * ($y1 - $y0) > [lindex $widest 0] * [lindex $widest 1]} {
      set widest [list [expr {$x1 - $x0}] [expr {$y1 - $y0}] $cluster]
    }
    lassign $site_of($cluster) site_x site_y
    set offset [expr {hypot($x - $site_x, $y - $site_y)}]
    if {$offset > [lindex $farthest 0]} {
      set farthest [list $offset $cluster]
    }
  }
  say [format "%d clusters placed, widest %s at %.1f x %.1f um, farthest from its site %s by %.1f um" \
    [llength $centres] [lindex $widest 2] [lindex $widest 0] [lindex $widest 1] [lindex $farthest 1] [lindex $farthest 0]]

  # Find the nearest cluster to every placed register
  set registers 0
  set beyond 0
  set bands {}
  set worst {-1 - -}
  set worst_manhattan {-1 - -}
  set worst_centre {-1 - -}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $spare_prefix* $name] || ![$inst isPlaced] || ![is_register [[$inst getMaster] getName]]} {
      continue
    }
    incr registers
    lassign [box_um $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set nearest {}
    set nearest_centre {}
    set nearest_manhattan {}
    foreach centre $centres {
      lassign $centre cluster cluster_x cluster_y bx0 by0 bx1 by1
      set dx [expr {max($bx0 - $x, $x - $bx1, 0.0)}]
      set dy [expr {max($by0 - $y, $y - $by1, 0.0)}]
      set euclidean [expr {hypot($dx, $dy)}]
      if {$nearest eq {} || $euclidean < [lindex $nearest 0]} {
        set nearest [list $euclidean $cluster]
      }
      if {$nearest_manhattan eq {} || $dx + $dy < [lindex $nearest_manhattan 0]} {
        set nearest_manhattan [list [expr {$dx + $dy}] $cluster]
      }
      set to_centre [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
      if {$nearest_centre eq {} || $to_centre < [lindex $nearest_centre 0]} {
        set nearest_centre [list $to_centre $cluster]
      }
    }
    if {$nearest ne {} && [lindex $nearest 0] > [lindex $worst 0]} {
      set worst [list {*}$nearest $name $x $y]
    }
    if {$nearest_centre ne {} && [lindex $nearest_centre 0] > [lindex $worst_centre 0]} {
      set worst_centre [list {*}$nearest_centre $name]
    }
    if {$nearest_manhattan ne {} && [lindex $nearest_manhattan 0] > [lindex $worst_manhattan 0]} {
      set worst_manhattan [list {*}$nearest_manhattan $name]
    }
    if {$nearest ne {}} {
      set band [expr {min(int([lindex $nearest 0] / 40.0), 6)}]
      dict incr bands $band
      if {[lindex $nearest 0] > $distance_limit} {
        incr beyond
      }
    }
  }
  if {!$registers} {
    problem distance "the database holds no placed registers"
  } elseif {![llength $centres]} {
    problem distance "no cluster is placed, so $registers registers have none near"
  } else {
    lassign $worst distance cluster name x y
    say [format "%d registers, worst %.1f um (limit %.1f) from %s at (%.1f, %.1f) to the nearest cell of %s" \
      $registers $distance $distance_limit $name $x $y $cluster]
    lassign $worst_manhattan distance cluster name
    say [format "Worst Manhattan distance %.1f um from %s to %s" $distance $name $cluster]
    lassign $worst_centre distance cluster name
    say [format "Worst distance to a cluster's centre %.1f um from %s to %s" $distance $name $cluster]
    say [format "%-16s %10s" "distance (um)" registers]
    foreach band [lsort -integer [dict keys $bands]] {
      set range [expr {$band < 6 ? "[expr {40 * $band}] to [expr {40 * $band + 40}]" : "240 and over"}]
      say [format "%-16s %10d" $range [dict get $bands $band]]
    }
    if {[lindex $worst 0] > $distance_limit} {
      problem distance [format "%d registers are farther than %.1f um from every cluster, the worst %s at %.1f um" \
        $beyond $distance_limit [lindex $worst 2] [lindex $worst 0]]
    }
  }
}

section revision "Revision tie pairs" {
  set handle [open model/host_link.py]
  set model [read $handle]
  close $handle
  if {![regexp -line {^METAL_REVISION = (\d+)$} $model -> revision]} {
    error "model/host_link.py gives no METAL_REVISION"
  }
  say [format "The reference model reads REVISION 0x%04X" $revision]
  set bit 0
  foreach {low high} $revision_pairs {
    set model_tie [expr {($revision >> $bit) & 1 ? "high" : "low"}]
    incr bit
    set low_inst [$block findInst $low]
    set high_inst [$block findInst $high]
    if {$low_inst eq "NULL" || $high_inst eq "NULL"} {
      problem revision "pair $low, $high is incomplete"
      continue
    }
    lassign [box_um $low_inst] lx0 ly0 lx1 ly1
    lassign [box_um $high_inst] hx0 hy0 hx1 hy1
    if {$ly0 != $hy0 || $ly1 != $hy1} {
      problem revision "$low (y $ly0) and $high (y $hy0) are on different rows"
    } elseif {$lx1 != $hx0 && $hx1 != $lx0} {
      problem revision "$low (x $lx0 to $lx1) and $high (x $hx0 to $hx1) do not abut"
    }

    # Take the tie that the list connects as the bit's driver, else the one that the model's revision
    # gives, on its own net
    set low_pin [$low_inst findITerm L_LO]
    set high_pin [$high_inst findITerm L_HI]
    if {[listed $high L_HI] && [dict get $patch_pins "$high L_HI"] ne ""} {
      lassign [list $high_pin $low_pin [dict get $patch_pins "$high L_HI"] high] driver open bit_net tie
    } elseif {[listed $low L_LO] && [dict get $patch_pins "$low L_LO"] ne ""} {
      lassign [list $low_pin $high_pin [dict get $patch_pins "$low L_LO"] low] driver open bit_net tie
    } else {
      set tie $model_tie
      lassign [expr {$tie eq "high" ? [list $high_pin $low_pin] : [list $low_pin $high_pin]}] driver open
      set bit_net [expr {[$driver getNet] eq "NULL" ? "" : [[$driver getNet] getName]}]
    }
    if {$tie ne $model_tie} {
      problem revision "the patch list puts $low, $high on its $tie tie, the model's revision on its $model_tie tie"
    }
    set net [$driver getNet]
    set logic 0
    if {$bit_net eq "" || $net eq "NULL"} {
      problem revision "[pin_name $driver] drives no net[expr {$bit_net eq {} ? {} : ", listed on $bit_net"}]"
    } elseif {[$net getName] ne $bit_net} {
      problem revision "[pin_name $driver] drives [$net getName], listed on $bit_net"
    } else {
      set sources [drivers $net]
      if {$sources ne [list [pin_name $driver]]} {
        problem revision "$bit_net is driven by [join $sources {, }], expected [pin_name $driver] alone"
      }

      # Count the loads beyond the pair
      foreach load [lindex [other_pins $driver] 0] {
        set load_inst [$load getInst]
        if {[$load getIoType] eq "INPUT" && ![string match $spare_prefix* [$load_inst getName]] \
            && [[$load_inst getMaster] getName] ni $tie_masters} {
          incr logic
        }
      }
      if {!$logic} {
        problem revision "$bit_net of [pin_name $driver] reaches no logic"
      }
    }
    lassign [other_pins $open] loads ports
    if {[llength $loads] || $ports} {
      problem revision "[pin_name $open] is loaded by [expr {[llength $loads] + $ports}] pins, planned open"
    }
    foreach inst [list $low_inst $high_inst] {
      if {![$inst isDoNotTouch]} {
        problem revision "[$inst getName] lacks dont_touch"
      }
      if {[llength [set loose [loose_supply $inst]]]} {
        problem revision "[$inst getName] has [join $loose {, }] off the supply nets"
      }
    }
    say [format "%s at (%.2f, %.2f), %s drives %s with %d load%s beyond the pair" [regsub {_low$} $low {}] $lx0 $ly0 \
      [[$driver getMTerm] getName] [expr {$bit_net eq {} ? {no net} : $bit_net}] $logic [expr {$logic == 1 ? {} : {s}}]]
  }
}

section list "Spare list" {
  set rows {}
  foreach inst $spares {
    lassign [box_um $inst] x0 y0
    lappend rows [list [$inst getName] [[$inst getMaster] getName] $cluster_of([$inst getName]) \
      [format %.3f $x0] [format %.3f $y0] [$inst getOrient] [expr {[$inst getName] in $used_spares ? "yes" : "no"}]]
  }

  # Sort by cluster then instance
  set handle [open $out/spares.csv w]
  puts $handle "# Spare cells of $::env(SPARE_ODB), written by scripts/check_spares.tcl (x_um and y_um give the lower-left corner, used names the spares that $patch_file connects)"
  puts $handle "instance,cell,cluster,x_um,y_um,orientation,used"
  foreach row [lsort -dictionary -index 2 [lsort -dictionary -index 0 $rows]] {
    puts $handle [join $row ,]
  }
  close $handle
  say "Wrote [llength $rows] spare cells, [llength [lsearch -all -index 6 $rows yes]] of them used, to $out/spares.csv"
}

say ""
if {[llength $problems]} {
  say "check_spares: FAIL ([llength $problems] problem[expr {[llength $problems] == 1 ? {} : {s}}])"
} else {
  say "check_spares: PASS"
}
set handle [open $out/report.txt w]
puts $handle "Spare cell report, written by scripts/check_spares.tcl"
puts $handle ""
puts $handle [join $report \n]
close $handle
exit [expr {[llength $problems] ? 1 : 0}]
