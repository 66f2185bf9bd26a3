# Repair on the routed database
# A miss that routing leaves is mended by Vt swaps alone. The flavours of a cell share its footprint
# and pins, so no wire moves and no net is routed again: setup by swapping the cells of failing paths
# to a faster flavour, hold by swapping the cells of failing short paths to a slower one where their
# own setup slack allows it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Extracted timing
set spef $::env(OBJECTS_DIR)/5_route.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_tns
report_worst_slack -max
report_worst_slack -min

source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl

# Setup
set swaps 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} break
  set count [swap_paths $paths {R L SL}]
  incr swaps $count
  if {!$count} break
}
puts "ECO: $swaps cells swapped to a faster flavour"

# Hold
# A cell goes slower only while its setup slack stays above 50 ps.
set swaps 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} break
  set count [swap_paths $paths {SL L R} 50]
  incr swaps $count
  if {!$count} break
}
puts "ECO: $swaps cells swapped to a slower flavour"

# Timing after the swaps
# From the paths, because report_worst_slack can keep a stale figure after replace_cell.
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
source $::env(PROJECT_DIR)/flow/common/vt_share.tcl

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
