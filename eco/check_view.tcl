# A partition's abstract against the master that a database or an earlier abstract holds
# Usage: REFERENCE=FILE.odb|FILE.lef VIEW=FILE.lef MASTER=NAME TECH_LEF=FILE openroad -no_init -no_splash -exit eco/check_view.tcl
# Size, pins (name, direction, use, shapes on each layer) and obstructions must be identical, because
# a top's frozen database keeps the master it was built with.
proc fail {text} {
  puts "FAIL check_view $text"
  exit 1
}

foreach name {REFERENCE VIEW MASTER TECH_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
  if {$name ne "MASTER" && ![file readable $::env($name)]} {
    fail "missing $::env($name)"
  }
}

proc shapes {boxes} {
  set found {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    lappend found [list [expr {$layer eq "NULL" ? "-" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

# Outline, pins and obstructions of one master
proc describe {file} {
  set db [odb::dbDatabase_create]
  if {[file extension $file] eq ".odb"} {
    odb::read_db $db $file
  } else {
    odb::read_lef $db $::env(TECH_LEF)
    odb::read_lef $db $file
  }
  set master [$db findMaster $::env(MASTER)]
  if {$master eq "NULL"} {
    fail "no master $::env(MASTER) in $file"
  }
  set text [list [list size [$master getWidth] [$master getHeight]]]
  foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$term getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    # A top's database holds the partition's clock pin as CLOCK, though the LEF that it was read from
    # says SIGNAL (T23's frozen top), so signal and clock are one class here; power and ground stay apart.
    set use [$term getSigType]
    if {$use in {SIGNAL CLOCK}} {
      set use SIGNAL
    }
    lappend text [list pin [$term getName] [$term getIoType] $use [shapes $boxes]]
  }
  lappend text [list obstructions [shapes [$master getObstructions]]]
  odb::dbDatabase_destroy $db
  return $text
}

if {[catch {
  set reference [describe $::env(REFERENCE)]
  set view [describe $::env(VIEW)]
} message]} {
  fail $message
}
set differ 0
foreach before $reference after $view {
  if {$before ne $after} {
    puts "  [string range $before 0 150]"
    puts "  [string range $after 0 150]"
    incr differ
  }
}
if {$differ} {
  fail "$differ of [llength $reference] items of $::env(MASTER) in $::env(VIEW) differ from $::env(REFERENCE)"
}
puts "check_view: $::env(MASTER) in $::env(VIEW) has the outline, [expr {[llength $reference] - 2}] pins and obstructions of $::env(REFERENCE)"
