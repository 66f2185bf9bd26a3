# Repair on the routed database, setup
# Setup misses that routing leaves are mended by Vt swaps, which move no wire. Both corners are
# loaded with the flow SDC. The cells' masters and places are kept for eco_route.tcl, which routes
# again every net of a cell that the hold sessions add or that legalizing moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set spef $::env(OBJECTS_DIR)/5_route.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_tns
report_worst_slack -max
report_worst_slack -min

# Setup
source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl
set swaps 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} break
  set count [swap_paths $paths {R L SL}]
  incr swaps $count
  if {!$count} break
}
puts "ECO: $swaps cells swapped to a faster flavour"
report_checks -path_delay max -format end -group_path_count 3

# Cells as routed
set places [open $::env(RESULTS_DIR)/6_1_eco_places.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $places

write_db $::env(RESULTS_DIR)/6_1_eco.odb
