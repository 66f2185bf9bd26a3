# Die and core from the partition outline
# The core keeps four rows clear of the south and north edges for the pins of the two 256-bit buses.
source $::env(LEVEL_DIR)/strip.tcl
set edge_rows 1.08
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 $edge_rows $die_width [expr {$die_height - $edge_rows}]]
utl::info FLW 908 [format "Die %.3f x %.3f um for a %.3f x %.3f um partition, head %.3f um, column gap %.3f um." \
  $die_width $die_height $bank_width $bank_height $head_width $column_gap]

source $::env(PROJECT_DIR)/flow/common/dont_use.tcl
