# Parasitics of a routed stage
# Run in a session of its own, because extract_parasitics drops the router's patches from the
# database that it works on.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_STAGE).odb $::env(EXTRACT_STAGE).sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/$::env(EXTRACT_STAGE).spef
