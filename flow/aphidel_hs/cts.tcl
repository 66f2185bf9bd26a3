# Gate delay, spine trunk and head delay
source $::env(LEVEL_DIR)/gate_delay.tcl
source $::env(LEVEL_DIR)/spine_clock.tcl
source $::env(LEVEL_DIR)/port_clock.tcl
detailed_placement
source $::env(LEVEL_DIR)/scan_order.tcl

# Port budgets after the tree
# The port delays count from the registers' mean clock arrival, which exists only now, so the SDC is
# read again before the repair that the stock flow would have run on the old delays.
set ::clock_tree_built 1
read_sdc $::env(APHIDEL_HS_SDC)

# Hold out of cfg_clk
# Like hold into cfg_clk (see the SDC), hold out of it is misjudged at the fast corner with both
# corners loaded: repair met false misses of up to -255 ps on scan inputs next to cfg_clk registers.
# Both are left to sign-off and the repair on the routed database.
set_false_path -hold -from [get_clocks cfg_clk]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair
# Every scan flop's SI is a short path from its chain neighbour, so hold repair needs more buffers than
# the stock limit of a fifth of the cells allows (RSZ-0060 after 11,868). Both corners are loaded,
# since a session with the fast corner alone has no setup check and broke setup on the input ports
# by 270 ps (run T7); the SDC therefore leaves hold into cfg_clk out of the flow.
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40
source $::env(LEVEL_DIR)/gate_hold.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
