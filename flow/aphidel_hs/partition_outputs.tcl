# Partition output buffers ahead of the slew repair
# A session of its own: repair_design in the same session as buffers made in the database stopped
# with EST-0104 (inconsistent parasitics), even after global routing again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_hold.odb 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/common/dont_use.tcl
set_propagated_clock [all_clocks]
source $::env(LEVEL_DIR)/global_route_pre.tcl
source $::env(LEVEL_DIR)/reroute.tcl
reroute congestion_pre_hold.rpt

source $::env(LEVEL_DIR)/partition_buffers.tcl
buffer_partition_outputs 240 150
detailed_placement
check_placement
write_db $::env(RESULTS_DIR)/5_1_hold.odb
