# Cluster member removed
set gate [lindex [spare_instances *_xnor2] 0]
set name [$gate getName]
set protected {}

# Lift dont_touch first, since the database refuses to remove the cell otherwise
$gate setDoNotTouch 0
foreach iterm [$gate getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend protected $net
  }
}
odb::dbInst_destroy $gate
foreach net $protected {
  $net setDoNotTouch 1
}
puts "case: removed $name"
