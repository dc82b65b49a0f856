# dont_touch cleared on a spare gate
set gate [lindex [spare_instances *_nor2] 0]
$gate setDoNotTouch 0
puts "case: cleared dont_touch on [$gate getName]"
