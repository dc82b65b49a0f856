# Level inputs of the own checks

if {![info exists ::env(BLOCK)]} {
  set ::env(BLOCK) pictor
}
set level_name $::env(BLOCK)
foreach {name value} [list FLOW_DIR flow BUILD_DIR build/$level_name SIGNOFF_DIR build/signoff/$level_name \
    DESIGN_JSON [expr {$level_name eq "pictor" ? "design.json" : "designs/$level_name.json"}]] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set level_checks build/checks/$level_name

# Read the chip and bench tops from the design file
set reader {import json, sys; design = json.load(open(sys.argv[1])); print(design["top"], design["bench"]["top"])}
if {[catch {exec python3 -c $reader $::env(DESIGN_JSON)} tops]} {
  puts "level: FAIL, the design file $::env(DESIGN_JSON) of level $level_name does not read: $tops"
  exit 1
}
lassign $tops level_top level_bench_top

proc level_announce {tool args} {
  puts "$tool: level $::level_name, chip $::level_top, design file $::env(DESIGN_JSON), build folder $::env(BUILD_DIR)"
  foreach {role path} $args {
    puts "$tool: $role $path"
  }
}

# Stop on a database whose top is another part's
proc level_check_block {tool database} {
  set name [[ord::get_db_block] getName]
  set levels [concat pictor [lmap path [glob -nocomplain designs/*.json] {file rootname [file tail $path]}]]
  if {$name ne $::level_top && $name in $levels} {
    puts "$tool: FAIL, $database holds the top $name, not $::level_top of level $::level_name"
    exit 1
  }
}
