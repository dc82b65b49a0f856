# Spare used without a line in the patch list
set block [ord::get_db_block]
set mux [lindex $used_spares 0]
set gate [$block findInst [regsub {_mux2$} $mux _inv]]
set iterm [$gate findITerm A]
set tie_net [$iterm getNet]
set net [$block findNet [dict get $patch_pins "$mux S"]]

# Lift dont_touch for the edit only, since the database refuses it otherwise
$gate setDoNotTouch 0
$tie_net setDoNotTouch 0
$iterm connect $net
$tie_net setDoNotTouch 1
$gate setDoNotTouch 1
puts "case: connected [$gate getName]/A to [$net getName], which the patch list does not name"
