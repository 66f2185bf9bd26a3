# Repair on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted timing
set spef $::env(OBJECTS_DIR)/5_route.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_tns
report_worst_slack -max
report_worst_slack -min
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# Repair
# Only when the routed design misses. Cells that the repair leaves alone are locked while the new and
# resized ones are legalized, and only the nets on those cells are routed again.
set repaired [expr {$setup < 0 || $hold < 0}]
if {$repaired} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing_helper

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "ECO: [llength $changed] new or resized cells"

  set nets {}
  foreach inst $changed {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: [dict size $nets] nets routed again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Timing after the repair
# The database is written first, because extraction drops the router's patches.
if {$repaired} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}
