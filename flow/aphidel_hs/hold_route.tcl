# Global routing again after the hold buffers, and slew repair
# The hold sessions (eco_hold.tcl, one corner each) add buffers to the repaired global-route
# database. Here they are legalized, and every net is routed globally again from scratch
# (reroute.tcl). The router's pin access, which the global-route stage runs first (7 to 11 minutes),
# is left out: detailed routing computes its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_hold.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(LEVEL_DIR)/global_route_pre.tcl
source $::env(LEVEL_DIR)/reroute.tcl

detailed_placement
check_placement
reroute congestion_hold.rpt

# Slew after the reroute
# The routes after the hold buffers are not those that global_route.tcl repaired: on run T12's
# database, 77 pins were over the SDC's 320 ps with global-route parasitics, 15 of them partition
# inputs at up to 517 ps (u_bank3/req_line[0]), and sign-off read 752 ps on the extracted layout
# (u_bank3/scan_in[3] and u_bank7/rst, one net 230 um from its last buffer). repair_design with a
# 30% margin, then global routing again, left no pin over the limit there (356 buffers in 185 nets,
# setup with global-route parasitics unchanged; a trial outside the flow).
repair_design -slew_margin 30 -verbose
source $::env(LEVEL_DIR)/route_nudge.tcl
set nudged [nudge_cells $nudge_cells]
detailed_placement
release_nudged $nudged
check_placement
reroute congestion_slew.rpt

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
