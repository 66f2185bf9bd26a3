# Partition instances without parameters
# slang hands the black box the genvar of its last generate loop as a parameter, and the timer's
# netlist reader can't parse a parameter on a cell, so the partition instances lose every one.
set listing [tee -q -s result.string dump t:tag_bank]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $listing] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:tag_bank
}
