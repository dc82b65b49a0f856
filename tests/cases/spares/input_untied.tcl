# Spare gate with an untied input
set gate [lindex [spare_instances *_nand2] 0]
set iterm [$gate findITerm B]
set tie_net [$iterm getNet]

# Lift dont_touch for the edit only, since the database refuses it otherwise
$gate setDoNotTouch 0
$tie_net setDoNotTouch 0
$iterm disconnect
$tie_net setDoNotTouch 1
$gate setDoNotTouch 1
puts "case: disconnected [$gate getName]/B from [$tie_net getName]"
