# Spare cells and tie pairs

# Boxes that no cluster may touch, in um: macros, the ADC keep-out, hard blockages (the SRAM halos
# among them) and regions. Soft blockages are left out: they keep the global placer's logic out of
# the west channels, and a cluster there is legalized like any other cell.
proc spare_keepouts {} {
  global adc_cell_keepout
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set margin [expr {[$inst getName] eq "u_adc" ? $adc_cell_keepout : 0.0}]
      lappend boxes [grown_box $inst $margin]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  return $boxes
}

# Whether a cluster box centred at x, y, grown by the legalization margin, lies in the core and
# clear of every keep-out
proc spare_box_clear {x y keepouts core} {
  global spare_box spare_margin
  lassign $spare_box width height
  set width [expr {$width + 2 * $spare_margin}]
  set height [expr {$height + 2 * $spare_margin}]
  lassign $core x0 y0 x1 y1
  set bx0 [expr {$x - $width / 2}]
  set by0 [expr {$y - $height / 2}]
  set bx1 [expr {$x + $width / 2}]
  set by1 [expr {$y + $height / 2}]
  if {$bx0 < $x0 || $by0 < $y0 || $bx1 > $x1 || $by1 > $y1} {
    return 0
  }
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$bx0 < $kx1 && $bx1 > $kx0 && $by0 < $ky1 && $by1 > $ky0} {
      return 0
    }
  }
  return 1
}

proc spare_core {} {
  set core [[ord::get_db_block] getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
}

# Grid points as {column row x y clear} in um
proc spare_grid {} {
  global spare_pitch spare_offset
  lassign [spare_core] x0 y0 x1 y1
  set keepouts [spare_keepouts]
  set points {}
  for {set row 0} {$y0 + $spare_offset + $row * $spare_pitch < $y1} {incr row} {
    for {set column 0} {$x0 + $spare_offset + $column * $spare_pitch < $x1} {incr column} {
      set x [expr {$x0 + $spare_offset + $column * $spare_pitch}]
      set y [expr {$y0 + $spare_offset + $row * $spare_pitch}]
      lappend points [list $column $row $x $y [spare_box_clear $x $y $keepouts [list $x0 $y0 $x1 $y1]]]
    }
  }
  return $points
}

# The nearest clear centre within half a pitch of a blocked grid point, or {} if there is none
proc spare_slide {x y} {
  global spare_pitch spare_slide_step
  set keepouts [spare_keepouts]
  set core [spare_core]
  set reach [expr {int($spare_pitch / 2 / $spare_slide_step)}]
  set best {}
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      set distance [expr {hypot($i, $j) * $spare_slide_step}]
      if {$best ne {} && $distance >= [lindex $best 0]} {
        continue
      }
      set cx [expr {$x + $i * $spare_slide_step}]
      set cy [expr {$y + $j * $spare_slide_step}]
      if {[spare_box_clear $cx $cy $keepouts $core]} {
        set best [list $distance $cx $cy]
      }
    }
  }
  return [lrange $best 1 end]
}

# Register centres in um, spares left out
proc spare_registers {} {
  global spare_prefix
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]) &&
        ![string match $spare_prefix* [$inst getName]]} {
      set box [$inst getBBox]
      lappend registers [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return $registers
}

# Plan the sites: every clear grid point, then blocked grid points moved to the nearest clear spot
# within half a pitch, one at a time where they reach the most registers that are still farther
# than spare_reach from every site. The plan is kept in the database for the spare check.
proc plan_spare_sites {} {
  global spare_reach
  set sites {}
  set moved {}
  foreach point [spare_grid] {
    lassign $point column row x y clear
    if {$clear} {
      lappend sites [list $column $row $x $y]
    } elseif {[set spot [spare_slide $x $y]] ne {}} {
      lappend moved [list $column $row {*}$spot]
    }
  }
  set far {}
  foreach register [spare_registers] {
    lassign $register rx ry
    set covered 0
    foreach site $sites {
      if {hypot([lindex $site 2] - $rx, [lindex $site 3] - $ry) <= $spare_reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend far $register
    }
  }
  puts "Spare plan: [llength $sites] clear grid points leave [llength $far] registers beyond $spare_reach um"
  while {[llength $far]} {
    set best {}
    set best_count 0
    foreach site $moved {
      set count 0
      foreach register $far {
        if {hypot([lindex $site 2] - [lindex $register 0], [lindex $site 3] - [lindex $register 1]) <= $spare_reach} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $site
        set best_count $count
      }
    }
    if {$best eq {}} {
      puts "Spare plan: [llength $far] registers stay beyond $spare_reach um"
      break
    }
    lappend sites $best
    set moved [lsearch -all -inline -not -exact $moved $best]
    set still_far {}
    foreach register $far {
      if {hypot([lindex $best 2] - [lindex $register 0], [lindex $best 3] - [lindex $register 1]) > $spare_reach} {
        lappend still_far $register
      }
    }
    set far $still_far
    puts [format "Spare plan: grid point x%d_y%d moved to (%.1f, %.1f) um reaches %d registers" {*}$best $best_count]
  }
  odb::dbStringProperty_create [ord::get_db_block] spare_sites $sites
  return $sites
}

# The sites planned at insertion, from the database
proc spare_sites {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] spare_sites]
  if {$property eq "NULL"} {
    error "the database holds no spare plan"
  }
  return [$property getValue]
}

# Create one cluster at each site: ties first, then the gates and the flop on two rows beside them.
# Supplies are joined before dont_touch is set, because global_connect skips dont_touch cells.
proc insert_spares {} {
  global spare_prefix spare_ties spare_cells spare_box
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set kept {}
  set count 0
  foreach site [plan_spare_sites] {
    lassign $site column row x y
    set cluster ${spare_prefix}x${column}_y${row}
    set members {}
    foreach {tie master pin} $spare_ties {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${cluster}_tie_$tie]
      set net [odb::dbNet_create $block ${cluster}_$tie]
      [$inst findITerm $pin] connect $net
      set tie_net($tie) $net
      lappend members $inst
      lappend kept $inst $net
    }
    foreach {name master pins} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${cluster}_$name]
      foreach {pin tie} $pins {
        [$inst findITerm $pin] connect $tie_net($tie)
      }
      # Flops stay free of dont_touch, because the tree builder stops on one
      if {![[$db findMaster $master] isSequential]} {
        lappend kept $inst
      }
      lappend members $inst
    }

    # Lay the members out on two rows from the site's lower-left corner; legalization snaps them
    set left [ord::microns_to_dbu [expr {$x - [lindex $spare_box 0] / 2}]]
    set bottom [ord::microns_to_dbu [expr {$y - [lindex $spare_box 1] / 2}]]
    set offsets {0 0}
    set line 0
    foreach inst $members {
      set cursor [lindex $offsets $line]
      $inst setLocation [expr {$left + $cursor}] [expr {$bottom + $line * $row_height}]
      $inst setPlacementStatus PLACED
      lset offsets $line [expr {$cursor + [[$inst getMaster] getWidth]}]
      set line [expr {1 - $line}]
    }
    incr count
  }
  global_connect
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts "Inserted $count spare clusters of [expr {[llength $spare_ties] / 3 + [llength $spare_cells] / 3}] cells"
  return $count
}

# Put the revision pairs side by side in one run on the row nearest the driving ties' mean
# location, held FIRM so that legalization moves the cells around them instead
proc place_revision_pairs {} {
  global revision_pairs
  set block [ord::get_db_block]
  set insts {}
  set x_sum 0
  set y_sum 0
  set width 0
  foreach {low high} $revision_pairs {
    foreach name [list $low $high] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "spares: revision tie $name is missing"
      }
      lappend insts $inst
      set width [expr {$width + [[$inst getMaster] getWidth]}]
    }
    lassign [[$block findInst $low] getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set pairs [expr {[llength $revision_pairs] / 2}]
  set x [expr {$x_sum / $pairs}]
  set y [expr {$y_sum / $pairs}]
  set nearest {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $row]
    }
  }
  if {$nearest eq {}} {
    error "spares: no row holds the revision ties at ($x, $y)"
  }
  set row [lindex $nearest 1]
  set site_width [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
  set y [[$row getBBox] yMin]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  puts "Placed the revision ties from ([ord::dbu_to_microns [lindex [[lindex $insts 0] getLocation] 0]], [ord::dbu_to_microns $y]) um"
}
