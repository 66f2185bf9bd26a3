# Routed database with its extracted parasitics at both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set spef $::env(OBJECTS_DIR)/5_route.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_tns
report_worst_slack -max
report_worst_slack -min
