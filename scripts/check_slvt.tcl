# SLVT share of a level's standard cells, at most 25% by the specification
# Usage: ODB=FILE openroad -exit -no_init -no_splash scripts/check_slvt.tcl
read_db $::env(ODB)

# Count by flavour
# Taps, fill and other physical-only cells are left out, and so are macros.
set flavours {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    puts "FAIL unknown flavour: [$master getName]"
    exit 1
  }
  dict incr flavours $flavour
  incr total
}
if {$total == 0} {
  puts "FAIL no standard cells in $::env(ODB)"
  exit 1
}

dict for {flavour count} $flavours {
  puts [format "%-4s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
if {$share > 25.0} {
  puts [format "FAIL SLVT share %.1f%% of %d cells, at most 25%%" $share $total]
  exit 1
}
puts [format "pass SLVT share %.1f%% of %d cells, at most 25%%" $share $total]
