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

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
