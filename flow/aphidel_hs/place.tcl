# Setup repair after placement
# The stock flow repairs setup again only after the clock tree. The spine and issue paths are
# repaired here already, so that placement reports the slack that the tree starts from, and the
# new buffers in the head join its region before the cells are legalized again.
estimate_parasitics -placement
repair_timing_helper -setup
source $::env(LEVEL_DIR)/head.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
