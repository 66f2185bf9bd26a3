# Kit update: banned cells replaced in place, then placed and routed incrementally
# Every inverter below x2 becomes INVx2 of its flavour. Every three-input AOI becomes AOI22x1 of its
# flavour with B1 on the old B net and B2 on a TIEHIx1 of its own beside it; with B2 held high the
# AOI22 is the same gate as the AOI21 with one more transistor in the B stack, and its Liberty arcs are
# characterised in exactly that state. Only the replaced and the new cells move: every other cell is
# locked around detailed placement, as the routed repair of the top does.
# Runs inside ORFS's make: ECO_INPUT_DB, ECO_DONT_USE, ECO_ROUTE_THREADS and SLOW_LIB_FILES come from it.
proc fail {text} {
  puts "FAIL swap_cells $text"
  exit 1
}

foreach name {ECO_INPUT_DB ECO_DONT_USE SLOW_LIB_FILES FILL_CELLS ECO_ROUTE_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
}

set channel [open $::env(ECO_DONT_USE)]
set banned [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] {}]
close $channel
if {![llength $banned]} {
  fail "$::env(ECO_DONT_USE) is empty"
}

suppress_message STA 1212
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Truth table of a cell's output with some inputs held, as a string of 0 and 1
# held maps an input to a constant, alias maps it to another input's value.
proc truth_table {cell output inputs {held {}} {alias {}}} {
  set liberty [get_lib_cells -quiet */$cell]
  if {![llength $liberty]} {
    error "$cell has no Liberty view"
  }
  set function [[[lindex $liberty 0] find_liberty_port $output] function]
  set expression [string map {* & + |} $function]
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$value(&)}]
  set table ""
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    array unset value
    for {set bit 0} {$bit < [llength $inputs]} {incr bit} {
      set value([lindex $inputs $bit]) [expr {($row >> $bit) & 1}]
    }
    dict for {pin constant} $held {
      set value($pin) $constant
    }
    dict for {pin other} $alias {
      set value($pin) $value($other)
    }
    append table [expr {[expr $expression] & 1}]
  }
  return $table
}

# Replacements
# Each banned master present gets its replacement, whose function is checked against it.
set present {}
foreach inst [$block getInsts] {
  dict set present [[$inst getMaster] getName] 1
}
set plan {}
foreach master $banned {
  if {![dict exists $present $master]} continue
  if {![regexp {^(INV|AOI21)[a-z0-9]+_ASAP7_75t_([A-Z]+)$} $master -> kind flavour]} {
    fail "no replacement known for $master"
  }
  if {$kind eq "INV"} {
    set with INVx2_ASAP7_75t_$flavour
    set before [truth_table $master Y {A}]
    set after [truth_table $with Y {A}]
  } else {
    set with AOI22x1_ASAP7_75t_$flavour
    set before [truth_table $master Y {A1 A2 B}]
    set after [truth_table $with Y {A1 A2 B} {B2 1} {B1 B}]
  }
  if {$before ne $after} {
    fail "$with does not compute $master ($after against $before)"
  }
  if {[$db findMaster $with] eq "NULL"} {
    fail "no master $with"
  }
  dict set plan $master [list $kind $with TIEHIx1_ASAP7_75t_$flavour]
}
if {![dict size $plan]} {
  fail "no banned cell in $::env(ECO_INPUT_DB)"
}

# Cells as frozen
source $::env(PROJECT_DIR)/eco/place_route.tcl
set before [eco_records $block]

# Swap
remove_fillers
global_route -start_incremental
set replaced {}
set ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $plan $master]} continue
  lassign [dict get $plan $master] kind with tie
  set name [$inst getName]
  if {$kind eq "INV"} {
    if {![$inst swapMaster [$db findMaster $with]]} {
      fail "$name: $master could not be swapped for $with"
    }
    dict incr replaced $master
    continue
  }

  # AOI21 to AOI22 and a tie, under the same instance name
  set nets {}
  foreach pin {A1 A2 B Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      fail "$name: pin $pin is not connected"
    }
    dict set nets $pin $net
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set gate [odb::dbInst_create $block [$db findMaster $with] $name]
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  foreach {pin from} {A1 A1 A2 A2 B1 B Y Y} {
    [$gate findITerm $pin] connect [dict get $nets $from]
  }
  set high [odb::dbInst_create $block [$db findMaster $tie] eco_tie_$ties]
  set width [[$gate getMaster] getWidth]
  $high setOrient $orient
  $high setLocation [expr {$x + $width}] $y
  $high setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $gate
    $group addInst $high
  }
  set net [odb::dbNet_create $block eco_tie_net_$ties]
  [$high findITerm H] connect $net
  [$gate findITerm B2] connect $net
  incr ties
  dict incr replaced $master
}
global_connect
dict for {master count} $replaced {
  puts "ECO: $count $master replaced by [lindex [dict get $plan $master] 1]"
}
puts "ECO: $ties tie cells added"

# Place and route
if {[catch {eco_place_route $before 6_1_swap} figures]} {
  fail $figures
}

write_db $::env(RESULTS_DIR)/6_1_swap.odb
