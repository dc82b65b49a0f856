# West clusters moved two columns east
set shift [ord::microns_to_dbu [expr {2 * $spare_pitch}]]
set moved {}
foreach inst [spare_instances x*] {
  if {[regexp "^${spare_prefix}(x\[01\]_y\\d+)_" [$inst getName] -> cluster]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    lappend moved $cluster
  }
}
puts "case: moved [llength [lsort -unique $moved]] clusters [expr {2 * $spare_pitch}] um east"
