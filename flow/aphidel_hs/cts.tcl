# Port budgets after the tree
# The port delays count from the registers' mean clock arrival, which exists only now, so the SDC is
# read again before the repair that the stock flow would have run on the old delays.
set ::clock_tree_built 1
read_sdc $::env(APHIDEL_HS_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair
# Repair buffers join no group, so head.tcl sorts them into the head or onto the spine first.
repair_timing_helper
source $::env(LEVEL_DIR)/head.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
