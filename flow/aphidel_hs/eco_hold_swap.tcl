# Repair on the routed database, hold by flavour
# Run T23's routed database read hold at FF at -5.1 ps in the functional mode after the setup swaps
# (eco.tcl), on head registers (u_retry_queue.head_set[5] into u_issue_stage.issue_set[5]) and on
# mesh inputs into u_mesh_ingress.skid, each path a few cells long. The hold sessions that add
# buffers stay out of the routed repair, since their detailed route passes over the whole die. A
# driver on such a path can take a slower flavour instead (SLVT to LVT, LVT to RVT), which adds
# delay and moves no wire, where its setup room at SS allows.
#
# One corner and mode a session, as sign-off times them: FAST and FAST_SHIFT swap along each path
# whose hold slack is under ECO_HOLD_MARGIN; SLOW swaps nothing and reports setup and hold after the
# swaps. The setup room is each driver's setup slack at SS after the setup swaps
# (6_1_eco_setup_room.txt, written by eco.tcl); a driver takes a swap only with at least
# ECO_HOLD_SWAP_SETUP_ROOM ps of it, and each swap takes 10 ps from its room, so that a driver swapped
# twice needs the floor and 10 ps more. Tried on T23's routed database, a session each: at FF 38
# drivers took a slower flavour and 2 kept theirs, hold went from -5.10 to +2.77 ps in the functional
# mode and read +3.09 ps in shift mode, and setup at SS from +15.06 to +7.80 ps.
set corner $::env(ECO_CORNER)
set mode func
if {[regexp {^(SLOW|FAST)_SHIFT$} $corner -> corner]} {
  set mode shift
}
read_db $::env(RESULTS_DIR)/6_1_eco.odb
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

if {$corner eq "SLOW"} {
  puts "ECO: after the hold swaps, at SLOW in $mode mode"
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -format end -group_path_count 3
  exit
}

puts "ECO: hold at $corner in $mode mode before the hold swaps"
report_worst_slack -min
set room {}
set file [open $::env(RESULTS_DIR)/6_1_eco_setup_room.txt]
while {[gets $file line] >= 0} {
  dict set room {*}$line
}
close $file
if {![dict size $room]} {
  error "hold swaps: no setup room read from 6_1_eco_setup_room.txt"
}
proc hold_swap_allowed {pin} {
  set name [get_full_name $pin]
  set slack [expr {[dict exists $::room $name] ? [dict get $::room $name] : 300}]
  if {$slack < $::env(ECO_HOLD_SWAP_SETUP_ROOM)} {
    return 0
  }
  dict set ::room $name [expr {$slack - 10}]
  return 1
}
source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl
set swaps [swap_until_met min {SL L R} {} $::env(ECO_HOLD_MARGIN) hold_swap_allowed]
puts "ECO: $swaps cells swapped to a slower flavour for hold at $corner in $mode mode"
puts "ECO: [llength $::swap_refused] drivers kept their flavour for setup room: [lrange [lsort $::swap_refused] 0 19]"
report_worst_slack -min
report_checks -path_delay min -format end -group_path_count 5
# The rooms as this session left them, for the next session
set file [open $::env(RESULTS_DIR)/6_1_eco_setup_room.txt w]
dict for {name slack} $room {
  puts $file [list $name $slack]
}
close $file
write_db $::env(RESULTS_DIR)/6_1_eco.odb
