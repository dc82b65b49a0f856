# Stored plan with its first site shifted one row up
set property [odb::dbStringProperty_find [ord::get_db_block] spare_sites]
set sites [$property getValue]
lassign [lindex $sites 0] column row x y
$property setValue [lreplace $sites 0 0 [list $column $row $x [expr {$y + 3.78}]]]
puts "case: site x${column}_y${row} of the stored plan moved from y $y to [expr {$y + 3.78}] um"
