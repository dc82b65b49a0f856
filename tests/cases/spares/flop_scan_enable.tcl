# Spare flop on the scan enable
set flop [lindex [spare_instances *_flop] 0]
set net [[[[ord::get_db_block] findInst u_pad_scan_en] findITerm p2c] getNet]
set tie_net [[$flop findITerm SCE] getNet]

# Lift dont_touch on the tie net for the edit only, since the database refuses it otherwise
$tie_net setDoNotTouch 0
[$flop findITerm SCE] connect $net
$tie_net setDoNotTouch 1
puts "case: connected [$flop getName]/SCE to [$net getName]"
