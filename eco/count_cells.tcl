# Banned cells in final databases, by master and class
# Usage: DONT_USE=FILE ODB_FILES="..." COUNT_OUT=FILE openroad -no_init -no_splash -exit eco/count_cells.tcl
# The die count takes the top's own cells and eight partitions.
proc fail {text} {
  puts "FAIL count_cells $text"
  exit 1
}

foreach name {DONT_USE ODB_FILES COUNT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
}
foreach file [concat $::env(DONT_USE) $::env(ODB_FILES)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Banned list and classes
set channel [open $::env(DONT_USE)]
set banned [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] {}]
close $channel
if {[llength $banned] == 0} {
  fail "$::env(DONT_USE) is empty"
}
foreach master $banned {
  switch -glob $master {
    INV* { dict set class $master inverter }
    AOI* { dict set class $master aoi3 }
    default { fail "$master is in no class" }
  }
}

# Instances by master at each level
set levels {}
foreach file $::env(ODB_FILES) {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    fail "$file: $message"
  }
  set block [[$db getChip] getBlock]
  set level [$block getName]
  lappend levels $level
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr logic
    dict incr count($level) [$master getName]
  }
  if {$logic == 0} {
    fail "no standard cells in $file"
  }
  set cells($level) $logic
  odb::dbDatabase_destroy $db
}

proc found {level master} {
  upvar #0 count($level) counts
  expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}
}

# Table
# The die column is only meaningful with the partition and the top both given.
set die [expr {"tag_bank" in $levels && "aphidel_hs" in $levels}]
set lines {}
set header [format "%-24s" master]
foreach level $levels {
  append header [format " %10s" $level]
}
if {$die} {
  append header [format " %10s" die]
}
lappend lines $header
foreach group {inverter aoi3} {
  foreach master [lsort -dictionary $banned] {
    if {[dict get $class $master] ne $group} {
      continue
    }
    set line [format "%-24s" $master]
    foreach level $levels {
      append line [format " %10d" [found $level $master]]
      dict incr total($group) $level [found $level $master]
    }
    if {$die} {
      append line [format " %10d" [expr {[found aphidel_hs $master] + 8 * [found tag_bank $master]}]]
    }
    lappend lines $line
  }
}
foreach group {inverter aoi3} title {{inverters below x2} {three-input AOI}} {
  set line [format "%-24s" $title]
  foreach level $levels {
    append line [format " %10d" [dict get $total($group) $level]]
  }
  if {$die} {
    append line [format " %10d" [expr {[dict get $total($group) aphidel_hs] + 8 * [dict get $total($group) tag_bank]}]]
  }
  lappend lines $line
}
set line [format "%-24s" "standard cells"]
foreach level $levels {
  append line [format " %10d" $cells($level)]
}
if {$die} {
  append line [format " %10d" [expr {$cells(aphidel_hs) + 8 * $cells(tag_bank)}]]
}
lappend lines $line

set channel [open $::env(COUNT_OUT).new w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $::env(COUNT_OUT).new $::env(COUNT_OUT)
