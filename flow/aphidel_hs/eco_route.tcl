# Repair on the routed database, routing
# Legalizes the hold buffers with every routed cell locked, so that only the new cells move, takes the
# wires off every net of a cell that was added, resized or moved, and routes those nets again,
# incrementally. Run T17 legalized with the cells free: 1,192 buffers moved their neighbours too, 3,826
# nets were routed again, and 4,488 violations were left after the router's first pass.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set before {}
set file [open $::env(RESULTS_DIR)/6_1_eco_places.txt]
while {[gets $file line] >= 0} {
  dict set before [lindex $line 0] [lrange $line 1 end]
}
close $file

# Nothing to route when the hold sessions added no cell and the setup session only swapped Vt
# flavours, whose cells have the same footprint and pins.
proc eco_unchanged {before} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      return 0
    }
    lassign [dict get $before $name] master x y orient
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      return 0
    }
  }
  return 1
}
if {[eco_unchanged $before]} {
  puts "ECO: no cell added or moved, the routing stands"
  source $::env(PROJECT_DIR)/flow/common/vt_share.tcl
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 4]
  }
}

# Nets to route again
set touched {}
set added 0
foreach inst [$block getInsts] {
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lrange [dict get $before $name] 0 3] eq $place} {
    continue
  }
  foreach iterm [$inst getITerms] {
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
puts "ECO: $added cells added, [dict size $touched] nets to route again ($destroyed had wires)"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Routing check
# As after the main detailed routing, a layout with violations left does not go on.
set file [open $::env(REPORTS_DIR)/6_1_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$violations > 0} {
  error "ECO: detailed routing left $violations violations ($::env(REPORTS_DIR)/6_1_eco_drc.rpt)"
}
filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
source $::env(PROJECT_DIR)/flow/common/vt_share.tcl

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
