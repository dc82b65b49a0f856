# Spare cells and tie pairs

# Boxes that no cluster may touch, in dbu: macro halos, the ADC keep-out, blockages and regions
proc spare_keepouts {} {
  global halo adc_cell_keepout
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set margin [expr {[$inst getName] eq "u_adc" ? $adc_cell_keepout : $halo}]
      lappend boxes [grown_box $inst $margin]
    }
  }
  foreach blockage [$block getBlockages] {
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

# Grid points whose cluster box lies in the core and clear of every keep-out, as {column row x y} in um
proc spare_sites {} {
  global spare_pitch spare_offset spare_box
  set core [[ord::get_db_block] getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set y1 [ord::dbu_to_microns [$core yMax]]
  lassign $spare_box width height
  set keepouts [spare_keepouts]
  set sites {}
  for {set row 0} {$y0 + $spare_offset + $row * $spare_pitch < $y1} {incr row} {
    for {set column 0} {$x0 + $spare_offset + $column * $spare_pitch < $x1} {incr column} {
      set x [expr {$x0 + $spare_offset + $column * $spare_pitch}]
      set y [expr {$y0 + $spare_offset + $row * $spare_pitch}]
      set box [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
      if {[lindex $box 0] < $x0 || [lindex $box 1] < $y0 || [lindex $box 2] > $x1 || [lindex $box 3] > $y1} {
        continue
      }
      set clear 1
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {[lindex $box 0] < $kx1 && [lindex $box 2] > $kx0 && [lindex $box 1] < $ky1 && [lindex $box 3] > $ky0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend sites [list $column $row $x $y]
      }
    }
  }
  return $sites
}

# Create one cluster at each site: ties first, then the gates and the flop on two rows beside them
proc insert_spares {} {
  global spare_prefix spare_ties spare_cells spare_box
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set count 0
  foreach site [spare_sites] {
    lassign $site column row x y
    set cluster ${spare_prefix}x${column}_y${row}
    set members {}
    foreach {tie master pin} $spare_ties {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${cluster}_tie_$tie]
      set net [odb::dbNet_create $block ${cluster}_$tie]
      [$inst findITerm $pin] connect $net
      $inst setDoNotTouch 1
      set tie_net($tie) $net
      lappend members $inst
    }
    foreach {name master pins} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${cluster}_$name]
      foreach {pin tie} $pins {
        [$inst findITerm $pin] connect $tie_net($tie)
      }
      # Flops stay free of dont_touch, because the tree builder stops on one
      if {![[$db findMaster $master] isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend members $inst
    }
    foreach tie [array names tie_net] {
      $tie_net($tie) setDoNotTouch 1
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
