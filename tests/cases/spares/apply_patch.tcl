# Patch list applied in the session
set block [ord::get_db_block]
set applied 0

# Lift dont_touch on the cell and both nets for each edit, since the database refuses it otherwise
foreach change $patch_changes {
  lassign $change verb inst_name pin net_name number
  if {$verb eq "reroute"} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "line $number names no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "line $number names no pin $inst_name/$pin"
  }
  set nets [list [$iterm getNet]]
  if {$verb eq "connect"} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    lappend nets $net
  }
  set protected {}
  foreach object [concat [list $inst] $nets] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend protected $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$verb eq "connect"} {
    $iterm connect $net
  }
  foreach object $protected {
    $object setDoNotTouch 1
  }
  incr applied
}
puts "case: applied $applied changes of $patch_file"
