# Hold room for the setup swaps on the routed database
# The setup session (eco.tcl) times the slow corner alone and swaps every driver on a path short of
# its setup target to a faster flavour. A swapped driver also speeds every other path through it,
# and a net that reaches a far partition in setup and a near one in hold (u_issue_stage.issue_line
# into u_bank3 and u_bank0) loses hold at the fast corner, which that session cannot see. This
# session times the routed database at one corner, as sign-off does (its own corner, the extracted
# parasitics, the sign-off SDC of the mode), and writes the hold slack of every cell output pin
# within 50 ps of a hold miss, one pin a line, to 6_1_eco_hold_room.txt. The FAST session starts the
# file and the FAST_SHIFT session adds to it; eco.tcl takes each pin's smallest figure.
set corner $::env(ECO_CORNER)
set mode func
if {[regexp {^(SLOW|FAST)_SHIFT$} $corner -> corner]} {
  set mode shift
}
read_db $::env(RESULTS_DIR)/5_route.odb
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(OBJECTS_DIR)/5_route.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/aphidel_hs_$mode.sdc
# As in eco_hold.tcl: with scan_en held at 1 the registers behind the clock gates are untimed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
puts "ECO: hold room at $corner in $mode mode"
report_worst_slack -min

set file_name $::env(RESULTS_DIR)/6_1_eco_hold_room.txt
set file [open $file_name [expr {$mode eq "func" ? "w" : "a"}]]
set count 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack < 50} {
    puts $file [list [get_full_name $pin] $slack]
    incr count
  }
}
close $file
if {!$count} {
  error "hold room: no output pin within 50 ps of a hold miss at $corner in $mode mode, which no layout here has"
}
puts "ECO: hold room of $count output pins written at $corner in $mode mode"
