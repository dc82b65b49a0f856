# Revision bit 0 driven by both ties
set block [ord::get_db_block]
set high [$block findInst [lindex $revision_pairs 1]]
set low [$block findInst [lindex $revision_pairs 0]]
set net [[$high findITerm L_HI] getNet]

# Lift dont_touch for the edit only, since the database refuses it otherwise
$low setDoNotTouch 0
$net setDoNotTouch 0
[$low findITerm L_LO] connect $net
$net setDoNotTouch 1
$low setDoNotTouch 1
puts "case: connected [$low getName]/L_LO to [$net getName] beside [$high getName]"
