# Hold repair at the fast corner, in a session of its own
# The clock tree stage runs with the slow corner alone: with both corners loaded, OpenSTA gives the
# generated cfg_clk the slow corner's source latency at the fast corner too, and repair would chase
# false hold misses on every cfg_clk path while missing real ones (run record T5). Sign-off times one
# corner a session, and so does this repair. Setup is the slow corner's, repaired before; the hold
# buffers here go on short paths, and the slow session after the tree's global route repairs setup
# again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_FAST_STAGE).odb $::env(HOLD_FAST_STAGE).sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
source $::env(LEVEL_DIR)/gate_hold.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/$::env(HOLD_FAST_STAGE).odb
