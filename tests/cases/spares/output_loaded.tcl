# Spare gate output on a functional net
set gate [lindex [spare_instances *_inv] 0]
set register {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
    set register $inst
    break
  }
}
set net [[$register findITerm D] getNet]

# Lift dont_touch for the edit only, since the database refuses it otherwise
$gate setDoNotTouch 0
[$gate findITerm Y] connect $net
$gate setDoNotTouch 1
puts "case: connected [$gate getName]/Y to [$net getName], the D net of [$register getName]"
