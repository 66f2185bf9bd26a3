# Repair after global routing
# The stock repair's hold pass kept resizing the same input registers for more than an hour without
# progress (run T7), so the repair runs here, with a bound on the hold iterations.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold -max_iterations 1000
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
