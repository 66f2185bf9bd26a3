# Repair on the routed database, setup
# Setup misses that routing leaves are mended by Vt swaps, which move no wire. The session times as
# sign-off does: the slow corner alone, the functional mode's SDC and the extracted parasitics. With
# both corners and the flow's SDC (run T16) it read -48 ps of setup where sign-off then read +0.4 ps.
# The cells' masters and places are kept for eco_route.tcl, which routes again every net of a cell
# that the hold sessions add.
read_db $::env(RESULTS_DIR)/5_route.odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(OBJECTS_DIR)/5_route.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/aphidel_hs_func.sdc
set_propagated_clock [all_clocks]
puts "ECO: setup at SLOW in func mode before repair"
report_tns
report_worst_slack -max
report_worst_slack -min

# Setup, with a reserve for the kit update
# The kit update adds wire capacitance (5% on M4 to M7, where the spine runs), which the frozen
# design must absorb by ECO. Paths within ECO_SETUP_RESERVE of a miss get faster flavours now, which
# move no wire and stay within the SLVT share.
# A driver whose output reads less than ECO_SWAP_HOLD_FLOOR of hold slack at the fast corner in
# either mode (eco_hold_room.tcl) keeps its flavour. Run T21's repair swapped 706 drivers with no
# look at hold, and its sign-off then read hold at FF at -13.4 ps on u_issue_stage.issue_line into
# u_bank0 and u_bank4, nets that reach the far partitions in setup.
set hold_room {}
set file [open $::env(RESULTS_DIR)/6_1_eco_hold_room.txt]
while {[gets $file line] >= 0} {
  lassign $line name slack
  if {![dict exists $hold_room $name] || $slack < [dict get $hold_room $name]} {
    dict set hold_room $name $slack
  }
}
close $file
puts "ECO: hold room read for [dict size $hold_room] output pins"
proc swap_allowed {pin} {
  set name [get_full_name $pin]
  return [expr {![dict exists $::hold_room $name] || [dict get $::hold_room $name] >= $::env(ECO_SWAP_HOLD_FLOOR)}]
}
source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl
puts "ECO: [swap_until_met max {R L SL} {} $::env(ECO_SETUP_RESERVE) swap_allowed] cells swapped to a faster flavour"
puts "ECO: [llength $::swap_refused] drivers kept their flavour for hold room: [lrange [lsort $::swap_refused] 0 19]"
report_checks -path_delay max -format end -group_path_count 3

# Slew, by flavour
# The partitions' views hold every signal input to 25 ps, and runs T20 and T21 read u_bank4's and
# u_bank5's scan_in[0] at 25.2 to 25.3 ps after global routing, each driven by a BUFx4f beside the
# pin. The driver of each pin over its slew limit takes the fastest flavour, which moves no wire; the
# clock tree is left alone.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set drivers {}
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[llength [get_property $driver clocks]]} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast] || [get_lib_cells -quiet */$fast] eq ""} continue
    dict set drivers [get_full_name $cell] $fast
  }
}
dict for {cell fast} $drivers {
  replace_cell [get_cells $cell] [get_lib_cells */$fast]
}
puts "ECO: [dict size $drivers] drivers of pins over their slew limit swapped to SLVT"
report_check_types -max_slew -violators

# Setup room for the hold swaps (eco_hold_swap.tcl)
# The setup slack at SS of every cell output pin within 300 ps of a miss, one pin a line.
set file [open $::env(RESULTS_DIR)/6_1_eco_setup_room.txt w]
set count 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < 300} {
    puts $file [list [get_full_name $pin] $slack]
    incr count
  }
}
close $file
if {!$count} {
  error "setup room: no output pin within 300 ps of a setup miss, which no layout here has"
}
puts "ECO: setup room of $count output pins written"

# Cells as routed
set places [open $::env(RESULTS_DIR)/6_1_eco_places.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
close $places

write_db $::env(RESULTS_DIR)/6_1_eco.odb
