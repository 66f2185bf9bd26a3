# Slew ahead of hold, and global-route parasitics for the hold sessions
# The slew repair used to follow the hold sessions (hold_route.tcl). Its buffers sped up slow nets that
# held paths open, and run T20's first start read hold at -13.3 ps after it, against +4.2 ps before.
# So slew is repaired here, on global routing, and the hold sessions then see the repaired nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_hold.odb 5_1_grt.sdc
# Cell restrictions
# load_design sets no dont-use list, and without it repair_design took HB1xp67 delay cells as wire
# buffers (run T20's first start), one of them the last driver of u_bank4/req_valid at 70 ps.
source $::env(PROJECT_DIR)/flow/common/dont_use.tcl
set_propagated_clock [all_clocks]
source $::env(LEVEL_DIR)/global_route_pre.tcl
source $::env(LEVEL_DIR)/reroute.tcl
reroute congestion_outputs.rpt

# Slew
# With global-route parasitics, T20 read 464 ps at the OR4 inputs that u_bank4's rsp_hit drives over
# the spine. The partition outputs are buffered first (partition_outputs.tcl), then repair_design
# takes what is left with a 30% margin. On run T12's database that margin, then global routing again,
# left no pin over the limit (356 buffers in 185 nets, setup with global-route parasitics unchanged).
# Wire length
# Run T21's sign-off read 338.9 ps at wire24988/A, the end of a 193 um net between two BUFx16f wire
# buffers of the global-route stage's repair, which read under the 30% margin on global routing and
# over the limit once detailed routing had put it on lower layers. No net here may run longer than
# 160 um from its driver, about the span at which the partition outputs get a repeater (150 um).
repair_design -slew_margin 30 -max_wire_length 160 -verbose
detailed_placement
check_placement
reroute congestion_slew.rpt

# Parasitics for the hold sessions
# The hold sessions (eco_hold.tcl) time this database with these parasitics, one SPEF a corner
# (5_1_hold_grt_slow.spef and _fast). With global routing as their own estimate, every buffer that
# insert_buffer put in routed its nets again and the fast session had not ended its first round after
# 17 minutes.
estimate_parasitics -global_routing -spef_file $::env(OBJECTS_DIR)/5_1_hold_grt.spef
write_db $::env(RESULTS_DIR)/5_1_hold.odb
