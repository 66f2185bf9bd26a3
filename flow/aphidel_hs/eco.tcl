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
source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl
puts "ECO: [swap_until_met max {R L SL} {} $::env(ECO_SETUP_RESERVE)] cells swapped to a faster flavour"
report_checks -path_delay max -format end -group_path_count 3

# Cells as routed
set places [open $::env(RESULTS_DIR)/6_1_eco_places.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
close $places

write_db $::env(RESULTS_DIR)/6_1_eco.odb
