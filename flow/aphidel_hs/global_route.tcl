# Repair after global routing
# Setup only. The stock repair's hold pass kept resizing the same input registers for more than an
# hour without progress (run T7), and with -max_iterations 1000 it went on past 1,200 passes at
# -3.9 ps on one d2d_rx flit register (run T8), so hold is left to the bounded repair on the routed
# database (eco.tcl).
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
detailed_placement

# Global routing again from scratch
# Incremental routing after the repair (run T9) ripped up the net from the spine trunk's centre
# buffer and routed it on a detour of about 880 um of guides for 184 um between its loads, and the
# partitions' clock came 750 ps late. A fresh global routing of the same database routed the trunk
# straight (about 530 ps to the partitions' clock pins at SS). Routing every net again after the
# repair gives the repaired netlist such a routing, and takes 6 to 14 minutes where the incremental
# routing took 20 (run T11).
source $::env(LEVEL_DIR)/reroute.tcl
reroute congestion_rerouted.rpt
