# Supply helpers

# One special supply net for the ADC supply: its pins on the bond pads, the analog pads and the macro's supply pin
proc join_supply {name type pins inst pin} {
  # pins: pairs of a layout pin name and its analog pad. The netlist has no
  # port for an ADC supply, as it has none for VDD or VSS: the net, its pins
  # on the bond pads and the pad connections are made here.
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSigType $type
  $net setSpecial
  foreach {port pad} $pins {
    set pad_inst [$block findInst $pad]
    set bond_inst [$block findInst IO_BOND_$pad]
    if {$pad_inst eq "NULL" || $bond_inst eq "NULL"} {
      error "join_supply: no pad $pad or bond pad IO_BOND_$pad"
    }
    [$pad_inst findITerm pad] connect $net
    [$bond_inst findITerm pad] connect $net
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $port]
    } else {
      $bterm connect $net
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set box [$bond_inst getBBox]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer TopMetal2] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
  }
  [[$block findInst $inst] findITerm $pin] connect $net
  return $net
}

# Shapes of an instance's pin on one layer, in die coordinates
proc pin_shapes {inst pin layer} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] ox oy
  set orientation [$inst getOrient]
  set shapes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set corners {}
      foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch $orientation {
          R0 { lappend corners $x $y }
          R90 { lappend corners [expr {$height - $y}] $x }
          R180 { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
          R270 { lappend corners $y [expr {$width - $x}] }
          MX { lappend corners $x [expr {$height - $y}] }
          MY { lappend corners [expr {$width - $x}] $y }
          MXR90 { lappend corners $y $x }
          MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
        }
      }
      lassign $corners a b c d
      lappend shapes [list [expr {$ox + min($a, $c)}] [expr {$oy + min($b, $d)}] \
        [expr {$ox + max($a, $c)}] [expr {$oy + max($b, $d)}]]
    }
  }
  return $shapes
}

# Array of cuts between two layers over a box, in database units
proc via_array {swire cut box} {
  lassign $box x0 y0 x1 y1
  set tech [ord::get_db_tech]
  set cut_layer [$tech findLayer $cut]
  set size [ord::microns_to_dbu 0.19]
  set spacing [ord::microns_to_dbu 0.29]
  set enclosure [ord::microns_to_dbu 0.1]
  set columns [expr {max(1, ($x1 - $x0 - 2 * $enclosure + $spacing) / ($size + $spacing))}]
  set rows [expr {max(1, ($y1 - $y0 - 2 * $enclosure + $spacing) / ($size + $spacing))}]
  set block [ord::get_db_block]
  set name "[$swire getNet]_${cut}_${columns}x${rows}"
  set name [string map {" " ""} "[[$swire getNet] getName]_${cut}_${columns}x${rows}"]
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [$via getViaParams]
    $params setBottomLayer [$cut_layer getLowerLayer]
    $params setCutLayer $cut_layer
    $params setTopLayer [$cut_layer getUpperLayer]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# A strap from a pad's pad pin to a macro supply pin: out of the pad on Metal3, up to the
# strap layer, along a corridor beside the core edge, and into the pin
proc supply_strap {net pad inst pin layer corridor} {
  set block [ord::get_db_block]
  set pad_inst [$block findInst $pad]
  set macro [$block findInst $inst]
  set die [$block getDieArea]
  set west [expr {[lindex [$pad_inst getLocation] 0] < [$die xMax] / 4}]

  # Take the pad pin shape nearest the core
  set best {}
  foreach shape [pin_shapes $pad_inst pad Metal3] {
    lassign $shape a b c d
    set depth [expr {$west ? $c : $d}]
    if {$best eq "" || $depth > $reach} {
      set best $shape
      set reach $depth
    }
  }
  lassign $best a b c d
  lassign [lindex [pin_shapes $macro $pin $layer] 0] pa pb pc pd
  lassign [lmap value $corridor {ord::microns_to_dbu $value}] near far
  set landing [ord::microns_to_dbu 10.0]
  set swire [odb::dbSWire_create $net ROUTED]
  set metal3 [[ord::get_db_tech] findLayer Metal3]
  set strap [[ord::get_db_tech] findLayer $layer]
  if {$west} {
    set land [list $c $b [expr {$c + $landing}] $d]
    set run [list [expr {$c + $landing}] $b [expr {$c + $far}] $d]
    set riser [list [expr {$c + $near}] [expr {min($b, $pb)}] [expr {$c + $far}] [expr {max($d, $pd)}]]
    set entry [list [expr {$c + $near}] $pb $pc $pd]
  } else {
    set land [list $a $d $c [expr {$d + $landing}]]
    set run [list $a [expr {$d + $landing}] $c [expr {$d + $far}]]
    set riser [list [expr {min($a, $pa)}] [expr {$d + $near}] [expr {max($c, $pc)}] [expr {$d + $far}]]
    set entry [list $pa [expr {$d + $near}] $pc $pd]
  }
  odb::dbSBox_create $swire $metal3 {*}[list [expr {min([lindex $best 0], [lindex $land 0])}] \
    [expr {min([lindex $best 1], [lindex $land 1])}] [lindex $land 2] [lindex $land 3]] STRIPE
  odb::dbSBox_create $swire $strap {*}$land STRIPE
  foreach box [list $run $riser $entry] {
    odb::dbSBox_create $swire $strap {*}$box STRIPE
  }

  # Stack from Metal3 to the strap layer over the landing
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  via_array $swire Via3 $land
  if {$layer eq "Metal5"} {
    odb::dbSBox_create $swire $metal4 {*}$land STRIPE
    via_array $swire Via4 $land
  }
  clear_core_grid [list $land $run $riser $entry]
  puts [format "Strap %s from %s to %s/%s on %s" [$net getName] $pad $inst $pin $layer]
}

# Remove the core grid's via stacks that a strap crosses: the rails reach the core ring
# through stacks from Metal1 to TopMetal1, which would short to a strap under the ring.
# The rails keep their Metal1 shapes and stay joined through the straps inside the core.
proc clear_core_grid {boxes} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 2.0]
  set kept {Metal1 TopMetal1 TopMetal2}
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          if {[[$via getTopLayer] getName] eq "TopMetal2"} {
            continue
          }
        } elseif {[lsearch -exact $kept [[$sbox getTechLayer] getName]] >= 0} {
          continue
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$sbox xMax] > $x0 - $margin && [$sbox xMin] < $x1 + $margin && \
              [$sbox yMax] > $y0 - $margin && [$sbox yMin] < $y1 + $margin} {
            odb::dbSBox_destroy $sbox
            incr removed
            break
          }
        }
      }
    }
  }
  puts "Removed $removed core grid shapes under the strap"
}

# Join the power grid's pad stubs to their own core ring. pdngen draws each connection from the
# pad ring's bus on TopMetal2, the layer above the bus, and stops it at the spacing before any
# TopMetal2 shape in its way. Where the ring's side ahead is on TopMetal2 too (the north and
# south sides, and the ends of those sides beside each corner), the stub stops 2 um short of it.
# A stub whose first ring shape ahead is of its own net is carried on into that shape on
# TopMetal2. A stub whose first ring shape ahead is of the other net (VSS behind the outer VDD
# ring) crosses it on TopMetal1, from the stub's end over the bus to the far edge of its own
# ring, and joins that ring through a TopVia2 array. A crossing that would come within 2 um of
# TopMetal1 that it does not overlap (the other net's, the own net's beside it, the enclosures of
# their vias) or of an obstruction is narrowed away from it, or slid along the bus of the cell
# under it to the nearest clear place, and is left out where neither leaves room for a via.
proc pad_join_boxes {net_name layer_name {shape_type ""}} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$shape_type ne "" && [$sbox getWireShapeType] ne $shape_type} {
        continue
      }
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]]
    }
  }
  return $boxes
}

# A via array of TopVia2 filling a box, with the cut width and spacing of the technology LEF
# and its 0.5 um enclosure on both metals
proc top_via_array {swire box} {
  lassign $box x0 y0 x1 y1
  set tech [ord::get_db_tech]
  set cut_layer [$tech findLayer TopVia2]
  set size [$cut_layer getWidth]
  set spacing [$cut_layer getSpacing]
  set enclosure [ord::microns_to_dbu 0.5]
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $spacing) / ($size + $spacing)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $spacing) / ($size + $spacing)}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set x_enclosure [expr {($x1 - $x0 - $columns * $size - ($columns - 1) * $spacing) / 2}]
  set y_enclosure [expr {($y1 - $y0 - $rows * $size - ($rows - 1) * $spacing) / 2}]
  set block [ord::get_db_block]
  set name "pad_join_TopVia2_${columns}x${rows}_${x_enclosure}_${y_enclosure}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer $cut_layer
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  set width [expr {$columns * $size + ($columns - 1) * $spacing + 2 * $x_enclosure}]
  set height [expr {$rows * $size + ($rows - 1) * $spacing + 2 * $y_enclosure}]
  odb::dbSBox_create $swire $via [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}] STRIPE
  return [expr {$columns * $rows}]
}

# Narrow a crossing along x (a vertical box) or y (a horizontal one) away from blocking boxes;
# returns the box, or {} where it is left narrower than min_width
proc pad_join_narrow {box blockers vertical clearance min_width {friends {}}} {
  lassign $box x0 y0 x1 y1
  # Shapes of the own net block too, unless the box overlaps them and merges with them; the
  # passes repeat until the box stops changing
  for {set pass 0} {$pass < 5} {incr pass} {
  set before [list $x0 $y0 $x1 $y1]
  set current {}
  foreach friend $friends {
    lassign $friend b0 c0 b1 c1
    if {!($b0 < $x1 && $b1 > $x0 && $c0 < $y1 && $c1 > $y0)} {
      lappend current $friend
    }
  }
  foreach blocker [concat $blockers $current] {
    lassign $blocker b0 c0 b1 c1
    if {$vertical} {
      if {$c1 + $clearance <= $y0 || $c0 - $clearance >= $y1} {
        continue
      }
      if {$b1 + $clearance <= $x0 || $b0 - $clearance >= $x1} {
        continue
      }
      # Keep the wider side of the blocker
      set left [expr {$b0 - $clearance - $x0}]
      set right [expr {$x1 - $b1 - $clearance}]
      if {$left >= $right} {
        set x1 [expr {$b0 - $clearance}]
      } else {
        set x0 [expr {$b1 + $clearance}]
      }
    } else {
      if {$b1 + $clearance <= $x0 || $b0 - $clearance >= $x1} {
        continue
      }
      if {$c1 + $clearance <= $y0 || $c0 - $clearance >= $y1} {
        continue
      }
      set low [expr {$c0 - $clearance - $y0}]
      set high [expr {$y1 - $c1 - $clearance}]
      if {$low >= $high} {
        set y1 [expr {$c0 - $clearance}]
      } else {
        set y0 [expr {$c1 + $clearance}]
      }
    }
    set width [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
    if {$width < $min_width} {
      return {}
    }
  }
  if {[list $x0 $y0 $x1 $y1] eq $before} {
    break
  }
  }
  return [list $x0 $y0 $x1 $y1]
}

# Slide a crossing along the pad row, within the bus pin of the cell under the stub's outer end,
# to the nearest place clear of blocking boxes; returns the box, or {} where none is clear
proc pad_join_slide {box way net_name blockers vertical clearance friends} {
  lassign $box x0 y0 x1 y1
  switch $way {
    south { set end [list [expr {($x0 + $x1) / 2}] [expr {$y1 - 1}]] }
    north { set end [list [expr {($x0 + $x1) / 2}] [expr {$y0 + 1}]] }
    east { set end [list [expr {$x0 + 1}] [expr {($y0 + $y1) / 2}]] }
    west { set end [list [expr {$x1 - 1}] [expr {($y0 + $y1) / 2}]] }
  }
  lassign $end ex ey
  set bus {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match PAD* [[$inst getMaster] getType]]} {
      continue
    }
    set ibox [$inst getBBox]
    if {$ex < [$ibox xMin] || $ex > [$ibox xMax] || $ey < [$ibox yMin] || $ey > [$ibox yMax]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
        continue
      }
      foreach shape [pin_shapes $inst [[$iterm getMTerm] getName] TopMetal1] {
        lassign $shape p0 q0 p1 q1
        if {$ex >= $p0 && $ex <= $p1 && $ey >= $q0 && $ey <= $q1} {
          set bus $shape
        }
      }
    }
  }
  if {$bus eq ""} {
    return {}
  }
  lassign $bus p0 q0 p1 q1
  set step [ord::microns_to_dbu 0.1]
  if {$vertical} {
    set low [expr {$p0 - $x0}]
    set high [expr {$p1 - $x1}]
  } else {
    set low [expr {$q0 - $y0}]
    set high [expr {$q1 - $y1}]
  }
  for {set shift 0} {$shift <= max(-$low, $high)} {incr shift $step} {
    foreach offset [list $shift [expr {-$shift}]] {
      if {$offset < $low || $offset > $high} {
        continue
      }
      if {$vertical} {
        set moved [list [expr {$x0 + $offset}] $y0 [expr {$x1 + $offset}] $y1]
      } else {
        set moved [list $x0 [expr {$y0 + $offset}] $x1 [expr {$y1 + $offset}]]
      }
      if {[pad_join_narrow $moved $blockers $vertical $clearance 0 $friends] eq $moved} {
        return $moved
      }
    }
  }
  return {}
}

# Bounding boxes of a net's vias that have a metal on the given layer
proc pad_join_vias {net_name layer_name {cut ""}} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      if {[lsearch -exact $layers $layer_name] < 0} {
        continue
      }
      if {$cut ne "" && $layers ne $cut} {
        continue
      }
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $boxes
}

proc join_pad_stubs {} {
  # A stub stops 2 um short; carried on, it reaches 5 um into its ring, half a ring's width
  set pad_join_gap 3.0
  set pad_join_overlap 5.0
  set pad_join_clearance 2.0
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set tm1 [$tech findLayer TopMetal1]
  set tm2 [$tech findLayer TopMetal2]
  set gap [ord::microns_to_dbu $pad_join_gap]
  set overlap [ord::microns_to_dbu $pad_join_overlap]
  set clearance [ord::microns_to_dbu $pad_join_clearance]
  # A crossing carries at least one TopVia2 with its enclosure across, and more than the strap width
  set min_width [ord::microns_to_dbu 3.0]

  # The rings, and the box around them all
  set rings {}
  foreach net {VDD VSS} {
    foreach box [pad_join_boxes $net TopMetal2 RING] {
      lappend rings [list $net {*}[lrange $box 0 3]]
    }
  }
  if {[llength $rings] == 0} {
    error "join_pad_stubs: no core ring on TopMetal2"
  }
  set ox0 [tcl::mathfunc::min {*}[lmap r $rings {lindex $r 1}]]
  set oy0 [tcl::mathfunc::min {*}[lmap r $rings {lindex $r 2}]]
  set ox1 [tcl::mathfunc::max {*}[lmap r $rings {lindex $r 3}]]
  set oy1 [tcl::mathfunc::max {*}[lmap r $rings {lindex $r 4}]]
  set obstructions {}
  foreach obs [$block getObstructions] {
    set obox [$obs getBBox]
    if {[$obox getTechLayer] ne "NULL" && [[$obox getTechLayer] getName] eq "TopMetal1"} {
      lappend obstructions [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
    }
  }

  set extended 0
  set crossed 0
  set left_out 0
  foreach net_name {VDD VSS} {
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    # The other net's TopMetal1: wires, the enclosures of its vias, and obstructions
    set blockers [concat [lmap b [pad_join_boxes $other TopMetal1] {lrange $b 0 3}] \
      [pad_join_vias $other TopMetal1] $obstructions]
    # The net's own vias between the top metals, which a crossing may already lie over
    set own_vias [pad_join_vias $net_name TopMetal1 {TopMetal1 TopMetal2}]
    # The net's own TopMetal1, which a crossing either overlaps or keeps clear of
    set friends [concat [lmap b [pad_join_boxes $net_name TopMetal1] {lrange $b 0 3}] \
      [pad_join_vias $net_name TopMetal1]]
    foreach stub [pad_join_boxes $net_name TopMetal2 STRIPE] {
      lassign $stub x0 y0 x1 y1
      # The way the stub points, from its end beyond the rings towards the core
      if {$y1 - $y0 > $x1 - $x0 && $y1 > $oy1} {
        set way south
      } elseif {$y1 - $y0 > $x1 - $x0 && $y0 < $oy0} {
        set way north
      } elseif {$x1 - $x0 >= $y1 - $y0 && $x0 < $ox0} {
        set way east
      } elseif {$x1 - $x0 >= $y1 - $y0 && $x1 > $ox1} {
        set way west
      } else {
        continue
      }
      set vertical [expr {$way eq "south" || $way eq "north"}]
      # Ring shapes ahead of the stub's core end, across part of its width at least, nearest first
      set ahead {}
      foreach ring $rings {
        lassign $ring rnet r0 s0 r1 s1
        switch $way {
          south { set hit [expr {$r0 < $x1 && $r1 > $x0 && $s1 <= $y0}]; set distance [expr {$y0 - $s1}] }
          north { set hit [expr {$r0 < $x1 && $r1 > $x0 && $s0 >= $y1}]; set distance [expr {$s0 - $y1}] }
          east { set hit [expr {$s0 < $y1 && $s1 > $y0 && $r0 >= $x1}]; set distance [expr {$r0 - $x1}] }
          west { set hit [expr {$s0 < $y1 && $s1 > $y0 && $r1 <= $x0}]; set distance [expr {$x0 - $r1}] }
        }
        if {$hit} {
          lappend ahead [list $distance {*}$ring]
        }
      }
      set ahead [lsort -integer -index 0 $ahead]
      if {[llength $ahead] == 0 || [lindex $ahead 0 0] > $gap} {
        continue
      }
      lassign [lindex $ahead 0] distance rnet r0 s0 r1 s1
      if {$rnet eq $net_name} {
        # Carry the stub on into its own ring on TopMetal2
        set reach [expr {$distance + $overlap}]
        switch $way {
          south { set box [list $x0 [expr {$y0 - $reach}] $x1 $y0] }
          north { set box [list $x0 $y1 $x1 [expr {$y1 + $reach}]] }
          east { set box [list $x1 $y0 [expr {$x1 + $reach}] $y1] }
          west { set box [list [expr {$x0 - $reach}] $y0 $x0 $y1] }
        }
        odb::dbSBox_create $swire $tm2 {*}$box STRIPE
        incr extended
        continue
      }
      # Cross the other net's ring on TopMetal1 to the own ring beyond it
      set own {}
      foreach item [lrange $ahead 1 end] {
        if {[lindex $item 1] eq $net_name} {
          set own $item
          break
        }
      }
      if {$own eq ""} {
        incr left_out
        puts [format "Pad stub %s at (%.2f %.2f) has no ring of its own beyond the %s ring" \
          $net_name [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] $other]
        continue
      }
      lassign $own - - q0 t0 q1 t1
      switch $way {
        south { set box [list $x0 $t0 $x1 $y1] }
        north { set box [list $x0 $y0 $x1 $t1] }
        east { set box [list $x0 $y0 $q1 $y1] }
        west { set box [list $q0 $y0 $x1 $y1] }
      }
      set wide $box
      set box [pad_join_narrow $wide $blockers $vertical $clearance $min_width $friends]
      if {$box eq ""} {
        set box [pad_join_slide $wide $way $net_name $blockers $vertical $clearance $friends]
      }
      if {$box eq ""} {
        incr left_out
        puts [format "Pad stub %s at (%.2f %.2f) left out: the %s TopMetal1 beside it leaves no crossing" \
          $net_name [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] $other]
        continue
      }
      lassign $box b0 c0 b1 c1
      if {$vertical} {
        set landing [list $b0 $t0 $b1 $t1]
      } else {
        set landing [list $q0 $c0 $q1 $c1]
      }
      odb::dbSBox_create $swire $tm1 {*}$box STRIPE
      # Where the crossing lies over a via of its own net into the ring (a strap's, or the
      # ring's corner), it joins the ring through that via; more cuts there would break the
      # cut spacing
      lassign $landing l0 m0 l1 m1
      set joined 0
      foreach via $own_vias {
        lassign $via v0 w0 v1 w1
        if {$v0 < $l1 && $v1 > $l0 && $w0 < $m1 && $w1 > $m0} {
          set joined 1
          break
        }
      }
      if {$joined} {
        incr crossed
        continue
      }
      if {[top_via_array $swire $landing] == 0} {
        error "join_pad_stubs: no TopVia2 fits the landing of $net_name at $landing"
      }
      incr crossed
    }
  }
  puts "Pad stubs joined to their ring: $extended carried on TopMetal2, $crossed crossing on TopMetal1, $left_out left out"
}
