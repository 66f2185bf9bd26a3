# Global routing again after the hold buffers
# The hold sessions (eco_hold.tcl, one corner each) add buffers to the repaired global-route
# database. Here they are legalized, and every net is routed globally again from scratch
# (reroute.tcl). The router's pin access, which the global-route stage runs first (7 to 11 minutes),
# is left out: detailed routing computes its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_hold.odb 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/common/dont_use.tcl
set_propagated_clock [all_clocks]
source $::env(LEVEL_DIR)/global_route_pre.tcl
source $::env(LEVEL_DIR)/reroute.tcl

# Partition inputs
# Every partition input but the clock carries a 25 ps transition limit in the partition's views.
# After the hold buffers, T20's global routing read up to 35.7 ps at u_bank4/scan_in[3], and the last
# driver of u_bank4/scan_in[0] was a BUFx2 3.5 um away. Each pin whose driver is not a BUFx4f or
# larger within 5 um gets one beside it (partition_buffers.tcl), after the hold buffers.
source $::env(LEVEL_DIR)/partition_buffers.tcl
buffer_partition_inputs 5.0

source $::env(LEVEL_DIR)/route_nudge.tcl
set nudged [nudge_cells $nudge_cells]
detailed_placement
release_nudged $nudged
check_placement
reroute congestion_hold.rpt

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
