# Kit-update ECO: repair at one corner in one mode under the scaled wires
# ECO_CORNER is SS, TT or FF, with _SHIFT for the shift mode's SDC. The first session, SS in the
# functional mode, mends slew and capacitance, then setup by Vt swaps, then hold, and writes each
# register pin's setup room for the later sessions, which mend slew, capacitance and hold at their own
# corner and add a hold buffer only where that room allows it. Every session reads the parasitics of
# the swapped layout; cells that an earlier session added have none and stand on their pins, as in
# the top's routed repair.
# Runs inside ORFS's make, with RESULTS_DIR, OBJECTS_DIR, DONT_USE_CELLS and SET_RC_TCL from it.
proc fail {text} {
  puts "FAIL repair $text"
  exit 1
}

set corner $::env(ECO_CORNER)
set mode func
if {[regexp {^(SS|TT|FF)_SHIFT$} $corner -> corner]} {
  set mode shift
}
if {$corner ni {SS TT FF}} {
  fail "unknown corner $::env(ECO_CORNER)"
}
set first [expr {$corner eq "SS" && $mode eq "func"}]
set database $::env(RESULTS_DIR)/6_1_repair.odb
set spef $::env(OBJECTS_DIR)/6_1_swap.spef
set sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME)_$mode.sdc
set setup_file $::env(RESULTS_DIR)/6_1_repair_setup_room.txt
set added_file $::env(RESULTS_DIR)/6_1_repair_hold_added.txt
foreach file [list $database $spef $sdc {*}$::env(ECO_LIBS_$corner)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

suppress_message STA 1212
foreach library $::env(ECO_LIBS_$corner) {
  read_liberty $library
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# New wires are estimated from the scaled layer RC.
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PROJECT_DIR)/flow/common/vt_swap.tcl
source $::env(PROJECT_DIR)/flow/common/hold_fix.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tag "[string tolower $corner][expr {$mode eq "shift" ? "_shift" : ""}]"

proc worst {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  return [format %.1f [get_property $path slack]]
}

proc report_state {when} {
  puts "ECO: $when at $::corner in $::mode mode: setup [worst max] ps, hold [worst min] ps,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
report_state "before repair"

# Slew violations, as {name limit} of every pin or port over its limit
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> name limit]} {
      dict set found $name $limit
    }
  }
  return $found
}

# The larger of the rising and the falling slew: slew_max alone gives the falling one on a port.
proc slew_of {name} {
  set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  return [expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}]
}

proc net_of {name} {
  set block [ord::get_db_block]
  if {[string first / $name] < 0} {
    set bterm [$block findBTerm $name]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set iterm [$block findITerm $name]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc dont_use {cell} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# Larger cells of the same function and flavour, smallest first
# Found by pins and function within the cell's own library. OpenSTA's equivalence map is left alone,
# because the resizer builds and uses it.
proc signature {cell} {
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} continue
    lappend pins [list [$port name] $direction [expr {$direction eq "output" ? [$port function] : ""}]]
  }
  $iterator finish
  return [lsort $pins]
}

proc larger_cells {inst} {
  set cell [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
  set key [signature $cell]
  set area [get_property $cell area]
  set found {}
  foreach other [[$cell liberty_library] find_liberty_cells_matching * 0 0] {
    set name [$other name]
    if {[dont_use $name] || [get_property $other area] <= $area || [signature $other] ne $key} continue
    lappend found [list $name [get_property $other area]]
  }
  return [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
}

# Slew by upsizing
# Each net with a pin over its limit gets the smallest larger driver that brings every such pin
# ECO_SLEW_MARGIN percent under its limit. A net whose driver cannot do it, because the wire's own
# resistance sets the slew, keeps its driver and is left to repair_design, which buffers it.
set margin [expr {1.0 - $::env(ECO_SLEW_MARGIN) / 100.0}]
set violations [slew_violations]
set by_driver {}
dict for {name limit} $violations {
  set net [net_of $name]
  if {$net eq "NULL"} {
    fail "no net at $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend by_driver [[$iterm getInst] getName] $name
    }
  }
}
set upsized 0
dict for {driver names} $by_driver {
  set inst [get_cells $driver]
  set original [get_property $inst ref_name]
  set fixed 0
  foreach cell [larger_cells $inst] {
    replace_cell $inst $cell
    set fixed 1
    foreach name $names {
      if {[slew_of $name] > $margin * [dict get $violations $name]} {
        set fixed 0
      }
    }
    if {$fixed} break
  }
  if {$fixed} {
    puts "ECO: $driver $original to [get_property $inst ref_name]"
    incr upsized
  } else {
    replace_cell $inst $original
  }
}
puts "ECO: [dict size $violations] pins over their slew limit on [dict size $by_driver] nets, $upsized drivers upsized"

# Output ports whose wire sets the slew
# A driver far from its pin (the scan chains' last buffers stand up to 52 um away) leaves a slow edge
# at the pin whatever its size. Such a port gets a buffer of its own beside the pin, the smallest
# that brings it under the margin, and the long wire then drives only that buffer's input.
set core [$block getCoreArea]
set port_buffers 0
dict for {name limit} [slew_violations] {
  if {[string first / $name] >= 0} continue
  set box [[$block findBTerm $name] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set before_insts [dict create {*}[concat {*}[lmap inst [$block getInsts] {list [$inst getName] 1}]]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports $name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_port_$port_buffers -net_name eco_port_net_$port_buffers
  set added [lmap inst [$block getInsts] {expr {[dict exists $before_insts [$inst getName]] ? [continue] : [$inst getName]}}]
  if {[llength $added] != 1} {
    fail "insert_buffer at $name added [llength $added] cells"
  }
  set inst [get_cells [lindex $added 0]]
  foreach cell [concat BUFx4_ASAP7_75t_R [larger_cells $inst]] {
    replace_cell $inst $cell
    if {[slew_of $name] <= $margin * $limit} break
  }
  puts "ECO: $name buffered at its pin by [get_full_name $inst] ([get_property $inst ref_name])"
  incr port_buffers
}

# Slew and capacitance left
set buffers_before [llength [$block getInsts]]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
puts "ECO: repair_design added [expr {[llength [$block getInsts]] - $buffers_before}] cells"
report_state "after slew repair"

# Setup by Vt swaps, which keep every footprint
if {$mode eq "func"} {
  set swaps [swap_until_met max {R L SL} {} $::env(ECO_SETUP_MARGIN)]
  puts "ECO: $swaps cells swapped to a faster flavour"
}

# Hold
# Every pin gets ECO_HOLD_MARGIN. The first session checks each pin's own setup slack before a buffer
# goes in; the later ones take it from the room that the first wrote, less 30 ps a buffer.
set setup_floor 10
if {$first} {
  proc allow_buffer {name} {
    set slack [get_property [get_pins $name] slack_max]
    return [expr {$slack eq "INF" || $slack >= $::setup_floor}]
  }
  file delete $added_file
} else {
  set room {}
  set channel [open $setup_file]
  while {[gets $channel line] >= 0} {
    dict set room {*}$line
  }
  close $channel
  set added_before {}
  if {[file exists $added_file]} {
    set channel [open $added_file]
    while {[gets $channel line] >= 0} {
      dict incr added_before {*}$line
    }
    close $channel
  }
  set added_here {}
  proc allow_buffer {name} {
    global room added_here added_before
    set slack [expr {[dict exists $room $name] ? [dict get $room $name] : 300}]
    set count [expr {[dict exists $added_here $name] ? [dict get $added_here $name] : 0}]
    incr count [expr {[dict exists $added_before $name] ? [dict get $added_before $name] : 0}]
    if {$slack - 30 * ($count + 1) < $::setup_floor} {
      return 0
    }
    dict incr added_here $name
    return 1
  }
}
proc pin_margin {name path} {
  return $::env(ECO_HOLD_MARGIN)
}
set added [fix_hold BUFx2_ASAP7_75t_R $::env(ECO_HOLD_MARGIN) 8 eco_hold_$tag allow_buffer pin_margin]
set total 0
foreach count [dict values $added] {
  incr total $count
}
puts "ECO: $total hold buffers on [dict size $added] pins"
if {!$first} {
  set channel [open $added_file a]
  dict for {name count} $added {
    puts $channel [list $name $count]
  }
  close $channel
}
report_state "after repair"
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

# Setup room for the later sessions
if {$first} {
  puts "ECO: setup room of [write_setup_room $setup_file] pins written"
}

write_db $database
