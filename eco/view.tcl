# Timing view of the partition at one corner from given parasitics, as the flow writes its views
# Usage: ODB=FILE SPEF=FILE SDC=FILE LIBERTY_FILES="..." VIEW=FILE NAME=LIBRARY openroad -no_init -no_splash -exit eco/view.tcl
foreach name {ODB SPEF SDC LIBERTY_FILES VIEW NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL view: $name not set"
    exit 1
  }
}
foreach file [concat $::env(ODB) $::env(SPEF) $::env(SDC) $::env(LIBERTY_FILES)] {
  if {![file readable $file]} {
    puts "FAIL view: missing $file"
    exit 1
  }
}

if {[catch {
  suppress_message STA 1212
  foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
  }
  read_db $::env(ODB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)

  # The top adds its own source latency.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(NAME) -cell_name [[ord::get_db_block] getName] $::env(VIEW).new
  file rename -force $::env(VIEW).new $::env(VIEW)
} message]} {
  puts "FAIL view: $message"
  exit 1
}
puts "wrote $::env(VIEW)"
