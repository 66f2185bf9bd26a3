# Repair on the routed database
# A miss that routing leaves is mended by Vt swaps alone. The flavours of a cell share its footprint
# and pins, so no wire moves and no net is routed again: setup by swapping the cells of failing paths
# to a faster flavour, hold by swapping the cells of failing short paths to a slower one where their
# own setup slack allows it.
source $::env(PROJECT_DIR)/flow/common/eco_load.tcl
source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl

# Setup
puts "ECO: [swap_until_met max {R L SL}] cells swapped to a faster flavour"

# Hold
# A cell goes slower only while its setup slack stays above 50 ps.
puts "ECO: [swap_until_met min {SL L R} 50] cells swapped to a slower flavour"

# Timing after the swaps
# From the paths, because report_worst_slack can keep a stale figure after replace_cell.
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
source $::env(PROJECT_DIR)/flow/common/vt_share.tcl

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
