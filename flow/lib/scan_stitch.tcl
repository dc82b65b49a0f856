# Scan chain stitching

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock source of a pin through buffers and inverters, with its edge
proc clock_branch {iterm buffer_masters} {
  set net [$iterm getNet]
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set passes 0
    foreach pattern $buffer_masters {
      if {[string match $pattern $master]} {
        set passes 1
      }
    }
    if {!$passes} {
      break
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list [$net getName] [expr {$inverted ? "fall" : "rise"}]]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Serpentine order in columns, starting west or east and north or south
proc serpentine {flops width from_west from_north} {
  set x0 [tcl::mathfunc::min {*}[lmap flop $flops {lindex $flop 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap flop $flops {lindex $flop 1}]]
  set last [expr {int(($x1 - $x0) / $width)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop name x y
    set column [expr {int(($x - $x0) / $width)}]
    if {!$from_west} {
      set column [expr {$last - $column}]
    }
    set downward [expr {($column % 2 == 0) == $from_north}]
    lappend keyed [list $column [expr {$downward ? -$y : $y}] $flop]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# The functional clock behind a branch, and whether a divider register lies on the way
proc clock_family {net} {
  set divided 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list [$net getName] $divided]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPad* {
        return [list [$inst getName] $divided]
      }
      sg13g2_mux2_* {
        set input A0
      }
      sg13g2_slgcp_* {
        set input CLK
      }
      sg13g2_sdf* {
        set divided 1
        set input CLK
      }
      default {
        set input A
      }
    }
    if {[$inst findITerm $input] eq "NULL"} {
      return [list [$inst getName] $divided]
    }
    set net [[$inst findITerm $input] getNet]
  }
}

# The constraints bound the crossings between the main and host input clocks but time a
# crossing into a divided clock as synchronous, so such branches must never meet in a chain
proc conflicting {a b families} {
  if {$a eq {} || $b eq {}} {
    return 0
  }
  lassign [dict get $families $a] family_a divided_a
  lassign [dict get $families $b] family_b divided_b
  return [expr {$family_a ne $family_b && ($divided_a || $divided_b)}]
}

# Rising-edge flops of a band on the same clock as a falling-edge branch
proc home_score {key rising} {
  set count 0
  foreach {other flops} $rising {
    if {[lindex [split $other /] 0] eq [lindex [split $key /] 0]} {
      incr count [llength $flops]
    }
  }
  return $count
}

# Chain the branches one after another, each in the orientation that starts nearest,
# taking a branch that may follow the last one wherever there is a choice
proc order_branches {branches start last families width} {
  set segments {}
  set point $start
  while {[dict size $branches]} {
    set best {}
    foreach {branch flops} $branches {
      set conflict [conflicting $last $branch $families]
      foreach {from_west from_north} {1 1 1 0 0 1 0 0} {
        set order [serpentine $flops $width $from_west $from_north]
        set gap [distance $point [lrange [lindex $order 0] 1 2]]
        if {$best eq {} || $conflict < [lindex $best 0] ||
            ($conflict == [lindex $best 0] && $gap < [lindex $best 1])} {
          set best [list $conflict $gap $branch $order]
        }
      }
    }
    lassign $best conflict gap branch order
    lappend segments $branch $order
    set point [lrange [lindex $order end] 1 2]
    set last $branch
    dict unset branches $branch
  }
  return $segments
}

# Find the scan ports, the chain-end muxes and the scan flops
set block [ord::get_db_block]
set chain_count 4
set scan_en_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
for {set k 0} {$k < $chain_count} {incr k} {
  set pad [$block findInst u_pad_scan_in_$k]
  set scan_in_net($k) [[$pad findITerm p2c] getNet]
  set scan_in_location($k) [location $pad]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "sg13g2_mux2_1" &&
      ([regexp {scan_out_mux_(\d+)} $name -> k] || [regexp {g_scan\[(\d+)\]\.u_scan_out_mux} $name -> k])} {
    set end_mux($k) $inst
  }
}
if {[array size end_mux] != $chain_count} {
  error "scan_stitch: found [array size end_mux] scan output muxes, expected $chain_count"
}

set buffer_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
    set name [$inst getName]
    set branch($name) [clock_branch [$inst findITerm CLK] $buffer_masters]
    lappend flops [list $name {*}[location $inst]]
  }
}
puts "Found [llength $flops] scan flops"

# Hold each synchronizer's first stage beside its second, so that no chain ends on it
set first_stages {}
foreach flop $flops {
  set name [lindex $flop 0]
  if {![string match *.stage1* $name]} {
    continue
  }
  set next {}
  foreach iterm [[[[$block findInst $name] findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set next [[$iterm getInst] getName]
    }
  }
  if {$next eq {} || $branch($next) ne $branch($name)} {
    error "scan_stitch: no second stage on the clock of $name"
  }
  set second_stage($name) $next
  lappend first_stages $name
}
puts "Holding [llength $first_stages] synchronizer first stages beside their second stages"

# Cut the die into bands of equal flop count, chain 0 in the north
set flops [lsort -real -decreasing -index 2 $flops]
set per_chain [expr {double([llength $flops]) / $chain_count}]
set families {}
for {set k 0} {$k < $chain_count} {incr k} {
  set band [lrange $flops [expr {round($k * $per_chain)}] [expr {round(($k + 1) * $per_chain) - 1}]]

  # Group the band by clock branch, falling-edge flops apart
  set rising($k) {}
  set falling($k) {}
  foreach flop $band {
    set name [lindex $flop 0]
    if {[info exists second_stage($name)]} {
      continue
    }
    set key [join $branch($name) /]
    if {![dict exists $families $key]} {
      dict set families $key [clock_family [$block findNet [lindex $branch($name) 0]]]
    }
    if {[lindex $branch($name) 1] eq "fall"} {
      dict lappend falling($k) $key $flop
    } else {
      dict lappend rising($k) $key $flop
    }
  }
}

# Gather each falling-edge branch in the band that holds most of it
set groups {}
for {set k 0} {$k < $chain_count} {incr k} {
  foreach {key group} $falling($k) {
    dict lappend groups $key [list $k $group]
  }
  set falling($k) {}
}
foreach {key parts} $groups {
  set home [lindex [lsort -integer -decreasing -index 1 [lmap part $parts {list [lindex $part 0] [llength [lindex $part 1]]}]] 0 0]
  dict set falling($home) $key [concat {*}[lmap part $parts {lindex $part 1}]]
}

# Move a falling-edge branch that conflicts with another in its band, preferring the band
# with most rising-edge flops on the same clock and then the nearest one
for {set k 0} {$k < $chain_count} {incr k} {
  set ranked {}
  foreach key [dict keys $falling($k)] {
    set elsewhere 0
    for {set target 0} {$target < $chain_count} {incr target} {
      if {$target != $k} {
        set elsewhere [expr {max($elsewhere, [home_score $key $rising($target)])}]
      }
    }
    lappend ranked [list $key $elsewhere]
  }
  foreach entry [lsort -integer -decreasing -index 1 $ranked] {
    set key [lindex $entry 0]
    set clash 0
    foreach other [dict keys $falling($k)] {
      set clash [expr {$clash || [conflicting $key $other $families]}]
    }
    if {!$clash} {
      continue
    }
    set best {}
    for {set target 0} {$target < $chain_count} {incr target} {
      set free [expr {$target != $k}]
      foreach other [dict keys $falling($target)] {
        set free [expr {$free && ![conflicting $key $other $families]}]
      }
      set score [list [home_score $key $rising($target)] [expr {-abs($target - $k)}]]
      if {$free && ($best eq {} || [lindex $score 0] > [lindex $best 1] ||
          ([lindex $score 0] == [lindex $best 1] && [lindex $score 1] > [lindex $best 2]))} {
        set best [list $target {*}$score]
      }
    }
    if {$best ne {}} {
      set target [lindex $best 0]
      dict set falling($target) $key [dict get $falling($k) $key]
      dict unset falling($k) $key
      puts "Moving the $key flops to chain $target"
    }
  }
}

set column_width 30.0
for {set k 0} {$k < $chain_count} {incr k} {
  # Order rising-edge branches from the scan input, the head branch first where the band has it
  set others $rising($k)
  set segments {}
  set point $scan_in_location($k)
  set last {}
  if {[info exists head_branch] && [dict exists $others $head_branch]} {
    set segments [order_branches [dict create $head_branch [dict get $others $head_branch]] $point {} \
      $families $column_width]
    dict unset others $head_branch
    set point [lrange [lindex $segments end end] 1 2]
    set last $head_branch
  }
  lappend segments {*}[order_branches $others $point $last $families $column_width]

  # End on a rising-edge branch that the first falling-edge group may follow
  if {[dict size $falling($k)]} {
    set last [lindex $segments end-1]
    set allowed 0
    foreach key [dict keys $falling($k)] {
      set allowed [expr {$allowed || ![conflicting $last $key $families]}]
    }
    if {!$allowed} {
      for {set i [expr {[llength $segments] - 4}]} {$i >= 0} {incr i -2} {
        set candidate [lindex $segments $i]
        if {![conflicting $candidate [lindex [dict keys $falling($k)] 0] $families]} {
          set moved [lrange $segments $i [expr {$i + 1}]]
          set segments [concat [lreplace $segments $i [expr {$i + 1}]] $moved]
          break
        }
      }
    }
    set last [lindex $segments end-1]
    set point [lrange [lindex $segments end end] 1 2]
    if {![llength $segments]} {
      set point $scan_in_location($k)
    }
    lappend segments {*}[order_branches $falling($k) $point $last $families $column_width]
  }
  set chain($k) {}
  foreach {key order} $segments {
    foreach flop $order {
      lappend chain($k) [lindex $flop 0]
    }
  }
}

# Put each first stage in front of its second
foreach first $first_stages {
  for {set k 0} {$k < $chain_count} {incr k} {
    set position [lsearch -exact $chain($k) $second_stage($first)]
    if {$position >= 0} {
      set chain($k) [linsert $chain($k) $position $first]
      break
    }
  }
}

# Shift enable on every scan flop and on the clock gates that lack it
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] && ![string match $spare_prefix* [$inst getName]]} {
    [$inst findITerm SCE] connect $scan_en_net
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm SCE] getNet]
    while {$net ne "NULL" && $net ne $scan_en_net} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set net NULL
      } else {
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {$net eq "NULL"} {
      puts "Connecting [$inst getName]/SCE to the scan enable"
      [$inst findITerm SCE] connect $scan_en_net
    }
  }
}

# Stitch each chain, with a lockup latch where it changes clock branch
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_count 0
set report [open $report_dir/scan_chains.txt w]
puts $report "# Generated by flow/lib/scan_stitch.tcl from [file tail $::env(BUILD_DIR)]/4_place.odb"
puts $report "# position, kind, clock branch/edge, instance"
for {set k 0} {$k < $chain_count} {incr k} {
  set previous {}
  set data $scan_in_net($k)
  set lines {}
  set latches 0
  set merged 0
  set point $scan_in_location($k)
  set wire 0.0
  foreach name $chain($k) {
    set inst [$block findInst $name]
    set here [location $inst]
    set wire [expr {$wire + [distance $point $here]}]
    set point $here
    set edge [lindex $branch($name) 1]
    if {$previous ne {}} {
      set previous_edge [lindex $branch($previous) 1]
      if {[conflicting [join $branch($previous) /] [join $branch($name) /] $families]} {
        error "scan_stitch: chain $k passes from $branch($previous) to $branch($name)"
      }

      # A falling-edge flop behind a rising one takes the same bit half a cycle later, so it needs no latch
      if {$previous_edge eq "rise" && $edge eq "fall"} {
        incr merged
      } elseif {$branch($previous) ne $branch($name)} {
        set source [$block findInst $previous]
        set latch_name u_scan_lockup_${k}_$latches
        set latch [odb::dbInst_create $block $latch_master $latch_name]
        set tie [odb::dbInst_create $block $tie_master ${latch_name}_tie]
        lassign [$source getLocation] x y
        $latch setLocation [expr {$x + [[$source getMaster] getWidth]}] $y
        $tie setLocation [expr {$x + [[$source getMaster] getWidth] + [$latch_master getWidth]}] $y
        foreach placed [list $latch $tie] {
          $placed setPlacementStatus PLACED
        }
        set tie_net [odb::dbNet_create $block ${latch_name}_reset_n]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
        [$latch findITerm D] connect $data
        set data [odb::dbNet_create $block ${latch_name}_q]
        [$latch findITerm Q] connect $data
        lappend lines [format "%5d latch %-32s %s" [llength $lines] [join $branch($previous) /] $latch_name]
        incr latches
      }
    }
    [$inst findITerm SCD] connect $data
    set data [[$inst findITerm Q] getNet]
    if {$data eq "NULL"} {
      set data [odb::dbNet_create $block ${name}_scan]
      [$inst findITerm Q] connect $data
    }
    lappend lines [format "%5d flop  %-32s %s" [llength $lines] [join $branch($name) /] $name]
    set previous $name
  }
  if {[string match *.stage1* $previous]} {
    error "scan_stitch: chain $k ends on the synchronizer stage $previous"
  }

  # Replace the tie on the output mux by the chain end
  set select [$end_mux($k) findITerm A1]
  set tie_net [$select getNet]
  $select disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $select connect $data
  set wire [expr {$wire + [distance $point [location $end_mux($k)]]}]

  set flop_count [llength $chain($k)]
  set cycles [expr {$flop_count - $merged}]
  puts $report [format "chain %d scan_in\[%d\] %s ho_data\[%d\] flops %d latches %d cycles %d wire_mm %.1f" \
    $k $k [$end_mux($k) getName] $k $flop_count $latches $cycles [expr {$wire / 1000.0}]]
  puts $report [join $lines \n]
  puts [format "Chain %d: %d flops, %d lockup latches, %d shift cycles, %.1f mm between cells" \
    $k $flop_count $latches $cycles [expr {$wire / 1000.0}]]
  incr latch_count $latches
}
close $report
puts "Inserted $latch_count lockup latches"
global_connect
