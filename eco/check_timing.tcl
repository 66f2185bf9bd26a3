# Timing of a routed database at one corner in one mode, from given parasitics
# Usage: ODB=FILE SPEF=FILE SDC=FILE LIBERTY_FILES="..." CORNER=NAME MODE=NAME SUMMARY=FILE
#   openroad -no_init -no_splash -exit eco/check_timing.tcl
# SUMMARY gets one tab-separated line of figures in ps and counts, with a header.
source [file join [file dirname [info script]] session.tcl]
proc fail {text} {
  eco_fail check_timing $text
}
eco_require check_timing {ODB SPEF SDC LIBERTY_FILES CORNER MODE SUMMARY}

proc paths_below {delay limit} {
  find_timing_paths -path_delay $delay -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack
}

# Worst slack, total negative slack and failing endpoints of one kind, in ps
proc slack_figures {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no constrained $delay path"
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path [paths_below $delay 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  return [list [format %.1f $worst] [format %.1f $total] $failing]
}

if {[catch {
  eco_read_design
  eco_read_timing

  # Every driver with a load must have parasitics. Unconnected outputs (the tree's dummy loads,
  # unused flop outputs) have none and are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no parasitic annotation report"
  }
  set unannotated 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "no parasitics: $name"
      incr unannotated
    }
  }
  if {$unannotated > 0} {
    error "$unannotated drivers with loads have no parasitics"
  }

  set setup [slack_figures max]
  set hold [slack_figures min]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set unconstrained_report [sta::redirect_string_end]
  set unconstrained 0
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained_report -> unconstrained

  set header [join {corner mode setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
    slew_violations capacitance_violations unconstrained_endpoints} "\t"]
  set line [join [list $::env(CORNER) $::env(MODE) {*}$setup {*}$hold $slew $capacitance $unconstrained] "\t"]
  set channel [open $::env(SUMMARY).new w]
  puts $channel $header
  puts $channel $line
  close $channel
  file rename -force $::env(SUMMARY).new $::env(SUMMARY)
  puts $header
  puts $line

  # Worst paths and limits
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap} -digits 1
  report_checks -path_delay min -fields {slew cap} -digits 1
  report_check_types -max_slew -max_capacitance -violators -max_count 20
} message]} {
  fail $message
}
