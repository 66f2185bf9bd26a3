# Timing view of the partition at one corner from given parasitics, as the flow writes its views
# Usage: ODB=FILE SPEF=FILE SDC=FILE LIBERTY_FILES="..." VIEW=FILE NAME=LIBRARY openroad -no_init -no_splash -exit eco/view.tcl
source [file join [file dirname [info script]] session.tcl]
eco_require view {ODB SPEF SDC LIBERTY_FILES VIEW NAME}

if {[catch {
  eco_read_design
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)

  # The top adds its own source latency.
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(NAME) -cell_name [[ord::get_db_block] getName] $::env(VIEW).new
  file rename -force $::env(VIEW).new $::env(VIEW)
} message]} {
  eco_fail view $message
}
puts "wrote $::env(VIEW)"
