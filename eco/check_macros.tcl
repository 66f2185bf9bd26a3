# Macro placement of a database against its frozen start
# Usage: FROZEN=FILE ODB=FILE MACROS=COUNT openroad -no_init -no_splash -exit eco/check_macros.tcl
# Every block instance (SRAMs in the partition, partitions at the top) must keep its master, place,
# orientation and placement status, and there must be exactly MACROS of them.
proc fail {text} {
  puts "FAIL check_macros $text"
  exit 1
}

foreach name {FROZEN ODB MACROS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
}

proc macros {file} {
  if {![file readable $file]} {
    fail "missing $file"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    fail "$file: $message"
  }
  set found {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    dict set found [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  odb::dbDatabase_destroy $db
  return $found
}

set frozen [macros $::env(FROZEN)]
set current [macros $::env(ODB)]
if {[dict size $frozen] != $::env(MACROS)} {
  fail "$::env(FROZEN) holds [dict size $frozen] macros, $::env(MACROS) expected"
}
set differ 0
dict for {name place} $frozen {
  if {![dict exists $current $name]} {
    puts "  $name: missing"
    incr differ
  } elseif {[dict get $current $name] ne $place} {
    puts "  $name: $place frozen, [dict get $current $name] now"
    incr differ
  }
}
dict for {name place} $current {
  if {![dict exists $frozen $name]} {
    puts "  $name: not in the frozen database"
    incr differ
  }
}
if {$differ} {
  fail "$differ of [dict size $frozen] macros differ from $::env(FROZEN)"
}
puts "check_macros: the [dict size $frozen] macros of $::env(ODB) stand as frozen"
dict for {name place} $current {
  puts "  $name $place"
}
