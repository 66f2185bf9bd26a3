# No instance of a banned cell in a database
# Usage: DONT_USE=FILE ODB=FILE openroad -no_init -no_splash -exit eco/check_banned.tcl
proc fail {text} {
  puts "FAIL check_banned $text"
  exit 1
}

foreach name {DONT_USE ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
  if {![file readable $::env($name)]} {
    fail "missing $::env($name)"
  }
}

set channel [open $::env(DONT_USE)]
set banned [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] {}]
close $channel
if {![llength $banned]} {
  fail "$::env(DONT_USE) is empty"
}

if {[catch {read_db $::env(ODB)} message]} {
  fail "$::env(ODB): $message"
}
set cells 0
set found {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  incr cells
  if {$master in $banned} {
    dict lappend found $master [$inst getName]
  }
}
if {!$cells} {
  fail "no instance in $::env(ODB)"
}
if {[dict size $found]} {
  dict for {master names} $found {
    puts "  $master: [llength $names] ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}])"
  }
  fail "[llength [concat {*}[dict values $found]]] instances of banned cells in $::env(ODB)"
}
puts "check_banned: none of the [llength $banned] banned cells among the $cells instances of $::env(ODB)"
