# Kit-update ECO: the cells that the repair sessions added or resized, placed and routed
# The cells as the swap left them come from 6_1_swap.odb, read into a database of its own. Cells that
# only changed flavour keep their place and wires. Writes 6_1_fill.odb, which the final report reads.
proc fail {text} {
  puts "FAIL reroute $text"
  exit 1
}

foreach file [list $::env(RESULTS_DIR)/6_1_swap.odb $::env(RESULTS_DIR)/6_1_repair.odb] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
source $::env(PROJECT_DIR)/eco/place_route.tcl

# Cells before the repair
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(RESULTS_DIR)/6_1_swap.odb
set before [eco_records [[$reference getChip] getBlock]]
odb::dbDatabase_destroy $reference

read_db $::env(RESULTS_DIR)/6_1_repair.odb
remove_fillers
global_route -start_incremental
if {[catch {eco_place_route $before 6_1_repair} figures]} {
  fail $figures
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
