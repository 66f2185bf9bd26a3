# Repair on the routed database, setup
# Setup misses that routing leaves are mended by Vt swaps, which move no wire. Both corners are
# loaded with the flow SDC. The cells' masters and places are kept for eco_route.tcl, which routes
# again every net of a cell that the hold sessions add or that legalizing moves.
source $::env(PROJECT_DIR)/flow/common/eco_load.tcl

# Setup
source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl
puts "ECO: [swap_until_met max {R L SL}] cells swapped to a faster flavour"
report_checks -path_delay max -format end -group_path_count 3

# Cells as routed
set places [open $::env(RESULTS_DIR)/6_1_eco_places.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $places

write_db $::env(RESULTS_DIR)/6_1_eco.odb
