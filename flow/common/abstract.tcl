# Timing view of the partition at one corner, and its LEF with the last corner
set corner $::env(ABSTRACT_CORNER)
set stage $::env(ABSTRACT_STAGE)
set name $::env(DESIGN_NAME)

source $::env(PLATFORM_TCL)
foreach library $::env(ABSTRACT_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Before the tree the clock is ideal and the parasitics come from placement.
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_DIR)/${name}_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# The top adds its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(ABSTRACT_DIR)/${name}_$corner.lib

if {$corner eq "FF"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
