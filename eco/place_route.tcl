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

    # The router gets its own thread count. Its memory hardly depends on it: on the partition it
    # peaked at 9.9 GB with four threads and 10.0 GB with two, however few nets were left to route.
    set_thread_count $::env(ECO_ROUTE_THREADS)
    set report $::env(REPORTS_DIR)/${name}_drc.rpt
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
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
