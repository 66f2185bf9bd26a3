# Repair on the routed database
# Setup misses that routing leaves are mended by Vt swaps, which move no wire. Hold misses get a
# buffer ahead of each failing pin (hold_fix.tcl, bounded, since repair_timing -hold did not end on
# the input registers in runs T7 and T8); every net of a cell that was added, resized or moved
# loses its wires and is routed again, incrementally. Timing is read from the extracted parasitics
# of the routed database; the nets that repair adds are estimated until the final extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set spef $::env(OBJECTS_DIR)/5_route.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "ECO: before repair"
report_tns
report_worst_slack -max
report_worst_slack -min

source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl
source $::env(PROJECT_DIR)/flow/common/hold_fix.tcl

# Setup
set swaps 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
  if {![llength $paths]} break
  set count [swap_paths $paths {R L SL}]
  incr swaps $count
  if {!$count} break
}
puts "ECO: $swaps cells swapped to a faster flavour"

# Hold
# Each cell's master, place and orientation, to find what repair and legalization changed.
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set block [ord::get_db_block]
set hold_paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1 -endpoint_path_count 1]
if {[llength $hold_paths]} {
  set before [cell_places $block]
  remove_fillers
  global_route -start_incremental
  fix_hold BUFx2_ASAP7_75t_R $::env(ECO_HOLD_MARGIN) 40 6 hold_eco
  detailed_placement
  set after [cell_places $block]

  set touched {}
  dict for {name place} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets to route again ($destroyed had wires)"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {![design_is_routed]} {
    error "ECO: nets left unrouted"
  }
} else {
  puts "ECO: no hold miss"
}

# Timing after the repair
# From the paths, because report_worst_slack can keep a stale figure after replace_cell.
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
source $::env(PROJECT_DIR)/flow/common/vt_share.tcl

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
