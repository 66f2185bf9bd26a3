# Global-route parasitics for the hold sessions
# The hold sessions (eco_hold.tcl) time the global-route database with these parasitics, read from
# the SPEF written here, one file for each corner of the flow (5_1_hold_grt_slow.spef and _fast). With global routing as their own estimate, every buffer that insert_buffer
# put in routed its nets again and the fast session had not ended its first round after 17 minutes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_hold.odb 5_1_grt.sdc
source $::env(LEVEL_DIR)/global_route_pre.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing -spef_file $::env(OBJECTS_DIR)/5_1_hold_grt.spef
