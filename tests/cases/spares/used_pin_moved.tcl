# Used spare with its select back on the tie
set block [ord::get_db_block]
set mux [$block findInst [lindex $used_spares 0]]
set iterm [$mux findITerm S]
set net [$block findNet [regsub {_mux2$} [$mux getName] _low_b]]

# Lift dont_touch for the edit only, since the database refuses it otherwise
$mux setDoNotTouch 0
$net setDoNotTouch 0
$iterm connect $net
$net setDoNotTouch 1
$mux setDoNotTouch 1
puts "case: connected [$mux getName]/S back to [$net getName]"
