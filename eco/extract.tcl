# Parasitics of a final database with given extraction rules, one corner
# Usage: ODB=FILE RULES=FILE SPEF=FILE openroad -no_init -no_splash -exit eco/extract.tcl
# The database is read and never written, because extract_parasitics drops the router's patches.
foreach name {ODB RULES SPEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL extract: $name not set"
    exit 1
  }
}
foreach file [list $::env(ODB) $::env(RULES)] {
  if {![file readable $file]} {
    puts "FAIL extract: missing $file"
    exit 1
  }
}

if {[catch {
  read_db $::env(ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RULES)
  write_spef $::env(SPEF).new
  file rename -force $::env(SPEF).new $::env(SPEF)
} message]} {
  puts "FAIL extract: $message"
  exit 1
}
puts "wrote $::env(SPEF)"
