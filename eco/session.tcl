# Start of the kit update's timing scripts (timing.tcl, view.tcl, check_timing.tcl)
# Each names itself (TAG) and the environment it needs; a setting that is not given, or a file that
# cannot be read, fails the script before any tool runs.

proc eco_fail {tag text} {
  puts "FAIL $tag: $text"
  exit 1
}

# NAMES must be set and not empty, and every file in ODB, SPEF, SDC and LIBERTY_FILES readable.
proc eco_require {tag names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      eco_fail $tag "$name not set"
    }
  }
  foreach file [concat $::env(ODB) $::env(SPEF) $::env(SDC) $::env(LIBERTY_FILES)] {
    if {![file readable $file]} {
      eco_fail $tag "missing $file"
    }
  }
}

# Libraries and layout
proc eco_read_design {} {
  suppress_message STA 1212
  foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
  }
  read_db $::env(ODB)
}

# Parasitics, then constraints, with the clocks propagated
# The SDC's port budgets count from the mean clock arrival, which needs the wires, so the SPEF is
# read first, as sign-off does.
proc eco_read_timing {} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
