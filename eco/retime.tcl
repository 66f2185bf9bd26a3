# Kit-update ECO: setup at SS mended by flavour swaps on the routed repair
# The repair's sessions time the swapped layout, and on the top its reroute then routes the whole top
# again, so the final wires differ from the ones the repair timed: on T26 setup went from +5.6 ps
# after the repair's swaps to -31.3 ps on the rerouted layout. This session reads the rerouted layout
# (6_1_repaired.odb) and its extraction with the scaled rules (6_1_repaired.spef), swaps cells on the
# failing setup paths to a faster flavour, which keeps every footprint, pin and wire, and writes
# 6_1_fill.odb for the final report. It changes nothing else; hold, slew and capacitance at every
# corner are judged afterwards by the check stage.
# Runs inside ORFS's make: RESULTS_DIR, OBJECTS_DIR, DONT_USE_CELLS, SET_RC_TCL, ECO_LIBS_SS and
# ECO_SETUP_MARGIN come from it.
proc fail {text} {
  puts "FAIL retime $text"
  exit 1
}

set database $::env(RESULTS_DIR)/6_1_repaired.odb
set spef $::env(OBJECTS_DIR)/6_1_repaired.spef
set sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_func.sdc
foreach file [list $database $spef $sdc {*}$::env(ECO_LIBS_SS)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

suppress_message STA 1212
foreach library $::env(ECO_LIBS_SS) {
  read_liberty $library
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl

proc worst {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  return [format %.1f [get_property $path slack]]
}

set block [ord::get_db_block]
set footprints {}
foreach inst [$block getInsts] {
  dict set footprints [$inst getName] [list [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}] \
    {*}[$inst getLocation]]
}
set count [llength [$block getInsts]]

puts "ECO: before retiming at SS in func mode: setup [worst max] ps, hold [worst min] ps"
set swaps [swap_until_met max {R L SL} {} $::env(ECO_SETUP_MARGIN)]
puts "ECO: $swaps cells swapped to a faster flavour"
puts "ECO: after retiming at SS in func mode: setup [worst max] ps, hold [worst min] ps"

# Flavour swaps only: the same cells, footprints and places
if {[llength [$block getInsts]] != $count} {
  fail "the cell count changed from $count to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}] {*}[$inst getLocation]]
  if {![dict exists $footprints $name] || [dict get $footprints $name] ne $now} {
    fail "$name changed footprint or place"
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
