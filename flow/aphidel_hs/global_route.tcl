# Repair after global routing
# Setup only. The stock repair's hold pass kept resizing the same input registers for more than an
# hour without progress (run T7), and with -max_iterations 1000 it went on past 1,200 passes at
# -3.9 ps on one d2d_rx flit register (run T8), so hold is left to the bounded repair on the routed
# database (eco.tcl).
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Global routing again from scratch
# With less of M2 to M4 (global_route_pre.tcl) the spine is nearly full. The incremental routing
# above then ripped up the net from the trunk's centre buffer and routed it on a detour of about
# 880 um of guides for 184 um between its loads, and the partitions' clock came 750 ps late (run
# T9). The first global routing of the same database routed the trunk straight (about 530 ps to the
# partitions' clock pins at SS). Routing every net again gives the repaired netlist that routing.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_rerouted.rpt

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min

# The partitions' clock: the capture path into each column's south partition.
foreach bank {0 1 2 3} {
  report_checks -to [get_pins -of_objects [get_cells u_bank$bank] -filter "direction == input"] \
    -path_delay max -format full_clock_expanded -digits 1
}
