# Setup at one corner on a final database with given parasitics
# Usage: ODB=FILE SPEF=FILE SDC=FILE LIBERTY_FILES="..." ENDPOINTS=FILE openroad -no_init -no_splash -exit eco/timing.tcl
# Writes the worst path of every constrained endpoint to ENDPOINTS (tab separated) and prints the
# ten worst paths.
source [file join [file dirname [info script]] session.tcl]
eco_require timing {ODB SPEF SDC LIBERTY_FILES ENDPOINTS}

if {[catch {
  eco_read_design
  eco_read_timing

  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  puts [string trim $annotation]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no parasitic annotation report"
  }

  # Summary
  report_worst_slack -max -digits 2
  report_tns -digits 1

  # Every endpoint's worst path
  set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no constrained path"
  }
  set channel [open $::env(ENDPOINTS).new w]
  puts $channel "endpoint\tstartpoint\tstart_clock\tend_clock\tslack_ps"
  foreach path $paths {
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    puts $channel [join [list \
      [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] \
      [expr {$start_clock in {"" NULL} ? "-" : [get_name $start_clock]}] \
      [expr {$end_clock in {"" NULL} ? "-" : [get_name $end_clock]}] \
      [format %.3f [get_property $path slack]]] "\t"]
  }
  close $channel
  file rename -force $::env(ENDPOINTS).new $::env(ENDPOINTS)
  puts "endpoints: [llength $paths], written to $::env(ENDPOINTS)"

  # Ten worst paths
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1
} message]} {
  eco_fail timing $message
}
