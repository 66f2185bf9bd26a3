# Reference registers of the top's port budgets, as the top alone chooses them
# Usage: MODE=func|shift CORNER=ss|ff REFERENCE_OUT=file sta -no_init -no_splash -exit scripts/port_reference.tcl
# The top's SDC counts its port budgets from the register whose clock arrives nearest the mean arrival
# at the registers (at_mean_arrival). Timed with the partitions as their views, as sign-off times the
# top, those are the top's own registers. Linked flat, the partitions' 18,000 registers and 64 SRAMs
# join the mean, whose clock comes about 100 ps after the top's, and run T21's flat timing then read
# d2d_rx_valid 31 ps worse at SS than the top's sign-off on the same path. Here the top is linked
# with the partition's view of the corner and its own parasitics, the SDC is read, and the register
# chosen for each clock is written, one line 'CLOCK PIN', for flat_timing.tcl to count from.
proc input {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set mode [input MODE func]
set corner [input CORNER ss]
set tag [string toupper $corner]
set top_netlist [input TOP_NETLIST build/aphidel_hs/results/6_final.v]
set top_spef [input TOP_SPEF build/aphidel_hs/results/6_final.spef]
set view [input PARTITION_VIEW build/tag_bank/abstract/tag_bank_$tag.lib]
set out [input REFERENCE_OUT build/own/port_reference_${mode}_$corner.txt]
set sdc constraints/aphidel_hs_$mode.sdc
if {[catch {
  foreach file [list $top_netlist $top_spef $view $sdc] {
    if {![file readable $file]} {
      error "missing $file"
    }
  }
  source scripts/flat_libraries.tcl
  define_corners $corner
  read_cell_libraries $corner
  read_liberty -corner $corner $view
  read_verilog $top_netlist
  link_design aphidel_hs
  read_spef $top_spef
  set ::clock_tree_built 1
  read_sdc $sdc
  # In shift mode the SDC chose its registers with the clock gates shut (free_scan_enable), so the
  # registers behind them were missing from the mean. Each clock's register is chosen again with
  # scan_en free.
  if {$mode eq "shift"} {
    free_scan_enable
    set clocks [lsort -unique [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 0}]]
    array unset ::clock_arrival::chosen
    foreach clock $clocks {
      at_mean_arrival $clock
    }
  }
  set lines {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    lappend lines "$clock $pin"
  }
  if {![llength $lines]} {
    error "the SDC chose no reference register"
  }
  file mkdir [file dirname $out]
  set file [open $out w]
  puts $file [join $lines \n]
  close $file
  puts "port reference $mode $corner: [join $lines {, }]"
} message]} {
  puts "FAIL port_reference $mode $corner: $message"
  exit 1
}
