# Global routing again after the hold buffers
# The hold sessions (eco_hold.tcl, one corner each) add buffers to the repaired global-route
# database. Here they are legalized, and every net is routed globally again from scratch, with the
# layer adjustment of the stage, as global_route.tcl does after its repair, so that detailed routing
# finds a guide for each buffer's nets. The router's pin access, which the global-route stage runs
# first (7 to 11 minutes), is left out: detailed routing computes its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_hold.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(LEVEL_DIR)/global_route_pre.tcl

detailed_placement
check_placement
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
foreach bank {0 1 2 3} {
  report_checks -to [get_pins -of_objects [get_cells u_bank$bank] -filter "direction == input"] \
    -path_delay max -format full_clock_expanded -digits 1
}

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
