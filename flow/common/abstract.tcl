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

# Input edges
# The view's checks are single values taken at one input slew. Written at 0 ps (run T16), they hid
# 58 ps of the partition's own input path from the top, whose spine delivered 176 ps at u_bank7's
# req_busy[2]. The top now drives every input from a buffer beside the pin, and each view is
# written at an edge that is safe for its corner: the slow one at the 25 ps limit that its input
# pins then carry, the typical and fast ones, which decide hold, at a sharp edge.
set input_slew [dict get {SS 25 TT 12 FF 8} $corner]
set_input_transition $input_slew [all_inputs]
set view $::env(ABSTRACT_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name $name $view

# Input slew limit
# Every signal input pin but the clock gets max_transition, which the top's repair and sign-off hold.
set file [open $view]
set text [read $file]
close $file
set limited 0
set kind ""
set group ""
set lines {}
foreach line [split $text \n] {
  lappend lines $line
  regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind group
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $kind eq "pin" && $group ni {clk VDD VSS}} {
    lappend lines "${indent}max_transition : 25;"
    incr limited
  }
}
if {$limited == 0} {
  error "no input pin found in $view to limit"
}
set file [open $view w]
puts -nonewline $file [join $lines \n]
close $file
puts "view $view: written at $input_slew ps input slew, $limited input pins limited to 25 ps"

if {$corner eq "FF"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
