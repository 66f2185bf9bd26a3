# Incremental placement and routing of the cells that an ECO changed
# Sourced by swap_cells.tcl and reroute.tcl. The caller removes the fillers and starts incremental
# global routing before it edits the layout.

# Every instance as {master x y orient status}
proc eco_records {block} {
  set records {}
  foreach inst [$block getInsts] {
    dict set records [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $records
}

# A master without its flavour: the flavours of a cell share footprint and pins.
proc eco_footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {}
}

# New cells join the group of the region they stand in, since a fenced region keeps out every cell
# that is not a member (the top's head). Returns the number that joined.
proc eco_join_regions {before} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      set groups [$region getGroups]
      if {![llength $groups]} continue
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [lindex $groups 0] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} break
    }
  }
  return $joined
}

# Pins without an access point
# An ECO's detailed route on a routed die can stop with DRT-1231 (a pin without an access point) on
# a net that it did not touch, once it rips that net up near a change: the top's first swap stage
# on the frozen T23 stopped so in its third pass, 53 minutes in, on the scan enable pin of
# u_forward_table.g_entry[5].way[1]$_DFF_P_ (net25118). A net whose wires are destroyed is routed
# again from its guide with access points of its own. So, ahead of routing, every net with a
# standard-cell pin that pin access leaves without a preferred access point loses its wires, and so
# does every net that an earlier run of the same step named in DRT-1231 (NAME_unreachable.txt in the
# reports). A route that stops on DRT-1231 adds the nets it names to that file and fails, and
# eco/route_retry.sh runs the step again in a new session. A second detailed_route in the same
# session is no retry: on the top it started from the first run's state and stood at 1,208
# violations (spacing to the rails and clock nets) through 60 passes.
# Partitions and SRAMs are left out of the search: their pins are reached from their own shapes and
# have no preferred access point here.

# Nets of standard-cell pins without a preferred access point, as a dict of name and net
proc eco_unreachable_nets {block} {
  pin_access
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {![llength [$iterm getPrefAccessPoints]]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc eco_destroy_wires {nets} {
  dict for {net_name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Nets that earlier runs of this step named in DRT-1231, from PREFIX_unreachable.txt
proc eco_recorded_nets {block prefix} {
  set file ${prefix}_unreachable.txt
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  set channel [open $file]
  set names [read $channel]
  close $channel
  set unknown 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr unknown
      continue
    }
    dict set nets $name $net
  }
  puts "ECO: $file names [dict size $nets] nets of this design and $unknown others"
  return $nets
}

# One detailed route. Its lines go to PREFIX_route.log as well, since DRT-1231 names the pin only
# in its log line; on DRT-1231 the nets of the named pins are added to PREFIX_unreachable.txt.
proc eco_detailed_route {block report prefix} {
  set log ${prefix}_route.log
  utl::teeFileBegin $log
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error "detailed routing stopped: $message"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "DRT-1231 names $pin, which is no connected pin of the design ($log)"
    }
    dict set nets [[$iterm getNet] getName] 1
  }
  if {![dict size $nets]} {
    error "detailed routing stopped on DRT-1231 but its log names no pin ($log)"
  }
  set channel [open ${prefix}_unreachable.txt a]
  puts $channel [join [dict keys $nets] \n]
  close $channel
  error "DRT-1231 on [dict size $nets] nets ([join [dict keys $nets] {, }]), added to ${prefix}_unreachable.txt for the next run"
}

# Legalizes the new and resized cells with every other cell locked, routes again every net of a cell
# that was added, resized or moved, and fails on a locked cell that moved, on violations left by the
# router and on unrouted nets. Returns a dict of figures.
proc eco_place_route {before name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set joined [eco_join_regions $before]
  if {$joined} {
    puts "ECO: $joined new cells joined the group of their region"
  }

  # Unchanged cells locked
  set free {}
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {[dict exists $before $cell]} {
      set old [dict get $before $cell]
      if {[eco_footprint [lindex $old 0]] eq [eco_footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        continue
      }
    }
    dict set free $cell 1
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    if {[dict exists $before $cell]} {
      $inst setPlacementStatus [lindex [dict get $before $cell] 4]
    }
  }
  check_placement -verbose

  # Figures and nets to route again
  set touched {}
  set figures [dict create added 0 resized 0 moved 0 largest_move_um 0.0]
  foreach inst [$block getInsts] {
    set cell [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $cell]} {
      dict incr figures added
    } else {
      set old [dict get $before $cell]
      set resized [expr {[eco_footprint [lindex $old 0]] ne [eco_footprint [lindex $place 0]]}]
      set moved [expr {[lrange $old 1 3] ne [lrange $place 1 3]}]
      if {!$resized && !$moved} continue
      if {$moved && ![dict exists $free $cell]} {
        error "$cell moved, though it was locked"
      }
      if {$resized} {
        dict incr figures resized
      }
      if {$moved} {
        dict incr figures moved
        set distance [expr {(abs([lindex $old 1] - [lindex $place 1]) + abs([lindex $old 2] - [lindex $place 2])) / double($dbu)}]
        dict set figures largest_move_um [expr {max([dict get $figures largest_move_um], $distance)}]
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict set figures nets [dict size $touched]
  puts [format "ECO: %d cells resized, %d added, %d of the resized cells moved (at most %.3f um), %d nets to route again" \
    [dict get $figures resized] [dict get $figures added] [dict get $figures moved] \
    [dict get $figures largest_move_um] [dict size $touched]]

  # Route
  if {[dict size $touched]} {
    dict for {net_name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${name}_congestion.rpt

    # With ECO_ROUTE_ALL = 1 every signal and clock net loses its wires and is routed again from its
    # guide, as the flow's detailed route does: the untouched nets keep the guides of the frozen
    # layout, the touched ones get new ones above. On the top, routing only the 7,421 nets of the swap
    # among the frozen wires never ended clean on T23 (DRT-1231 in the third pass, or 1,208 violations
    # through 64 passes), while the flow's route of the whole top from its guides ended clean.
    if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) eq "1"} {
      set all {}
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        dict set all [$net getName] $net
      }
      eco_destroy_wires $all
      dict set figures rerouted_all [dict size $all]
      puts "ECO: every net routed again from its guide, [dict size $all] nets lost their wires"
    }

    # The router gets its own thread count. Its memory hardly depends on it: on the partition it
    # peaked at 9.9 GB with four threads and 10.0 GB with two, however few nets were left to route.
    set_thread_count $::env(ECO_ROUTE_THREADS)
    set unreachable [eco_unreachable_nets $block]
    puts "ECO: [dict size $unreachable] nets with a standard-cell pin that has no access point lose their wires"
    eco_destroy_wires $unreachable
    eco_destroy_wires [eco_recorded_nets $block $::env(REPORTS_DIR)/$name]
    set report $::env(REPORTS_DIR)/${name}_drc.rpt
    eco_detailed_route $block $report $::env(REPORTS_DIR)/$name
    set channel [open $report]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    dict set figures violations $violations
    puts "ECO: detailed routing left $violations violations"
    if {$violations > 0} {
      error "detailed routing left $violations violations ($report)"
    }
  } else {
    dict set figures violations 0
    puts "ECO: no cell added, resized or moved, the routing stands"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  if {![design_is_routed]} {
    error "nets left unrouted"
  }
  return $figures
}
