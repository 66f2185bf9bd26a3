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

# Nets of added and resized cells, made again (a change of flavour alone keeps its wires)
# The repair sessions added and resized cells in sessions of their own, so the incremental global
# router, which routes only the nets that change after -start_incremental, left them as they were:
# in the ECO on P12 the net of the one buffer that repair_design added at FF got no guide, detailed
# routing left it unrouted and the stage stopped. Each such net is created anew under its own
# name and its pins are moved onto it, which the router then sees as a new net.
set block [ord::get_db_block]
set renewed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [eco_footprint [lindex [dict get $before $name] 0]] eq [eco_footprint [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set renewed [$net getName] $net
  }
}
dict for {net_name net} $renewed {
  set fresh [odb::dbNet_create $block ${net_name}__eco_renew]
  if {$fresh eq "NULL"} {
    fail "cannot create a net beside $net_name"
  }
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $net_name
}
puts "ECO: [dict size $renewed] nets of added or resized cells made again for routing"

if {[catch {eco_place_route $before 6_1_repair} figures]} {
  fail $figures
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
