# Cluster moved into an SRAM halo
set block [ord::get_db_block]
set core [$block getCoreArea]
set gap [ord::microns_to_dbu 2.0]

# Take the first SRAM with room for the halo on its east side
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ne "u_adc" \
      && [[$inst getBBox] xMax] + [ord::microns_to_dbu $halo] <= [$core xMax]} {
    lappend srams [$inst getName]
  }
}
set sram [$block findInst [lindex [lsort $srams] 0]]

# Stack the members of the first cluster just east of it
set cluster [regsub {_tie_low_a$} [[lindex [spare_instances *_tie_low_a] 0] getName] {}]
set x [expr {[[$sram getBBox] xMax] + $gap}]
set y [[$sram getBBox] yMin]
foreach inst [spare_instances [string range $cluster [string length $spare_prefix] end]_*] {
  $inst setLocation $x $y
  set y [expr {$y + [[$inst getMaster] getHeight]}]
}
puts "case: moved $cluster beside [$sram getName] at x [ord::dbu_to_microns $x]"
