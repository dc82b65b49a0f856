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
