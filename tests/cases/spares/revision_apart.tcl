# Revision tie pair pulled apart
set high [[ord::get_db_block] findInst [lindex $revision_pairs 3]]
lassign [$high getLocation] x y

# Release the FIRM status for the move, since the database refuses it otherwise
$high setPlacementStatus PLACED
$high setLocation [expr {$x + [ord::microns_to_dbu 4.8]}] $y
$high setPlacementStatus FIRM
puts "case: moved [$high getName] 4.8 um east"
