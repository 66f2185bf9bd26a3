# Cells moved clear of the power grid's via stacks before detailed routing
# Where an M5 strap crosses a row's M1 and M2 rail, the grid stands a via stack (M2 to M5) whose M3
# pad takes the M3 track above the rail. In run T18 the router's only access to the SE pin of
# u_d2d_rx.buffer[1007] stood 14 nm from such a VSS pad at (93.28, 83.72) um, and its five passes
# (six in run T19) ended on that one M3 spacing violation. A cell listed here is moved along its
# row to the nearest site where it lies clear of every stack on its two rails, by a site's width at
# least, and held there while detailed placement legalizes the cells around it. The list names the
# run whose route check failed at each cell; placement ahead of this stage is deterministic, so a
# cell stays where the run found it until that placement changes.
set nudge_cells {
  {u_d2d_rx.buffer\[1007\]$_DFF_P_} T18
}

proc grid_stacks {block} {
  set stacks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M3"} {
            lappend stacks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            break
          }
        }
      }
    }
  }
  return $stacks
}

# Whether a cell spanning x0 to x1 between rails at y0 and y1 clears every stack by the gap
proc clear_of_stacks {stacks x0 x1 y0 y1 gap} {
  foreach stack $stacks {
    lassign $stack sx0 sy0 sx1 sy1
    if {$sy1 < $y0 - $gap || $sy0 > $y1 + $gap} continue
    if {$sx1 + $gap > $x0 && $sx0 - $gap < $x1} {
      return 0
    }
  }
  return 1
}

proc nudge_cells {cells} {
  set block [ord::get_db_block]
  set stacks [grid_stacks $block]
  if {![llength $stacks]} {
    error "route nudge: no M3 via of the power grid found"
  }
  set moved {}
  foreach {name run} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "route nudge: $name (from run $run) is not in the design"
    }
    set site [[$inst getMaster] getSite]
    set step [$site getWidth]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    lassign [$inst getLocation] x y
    set y0 [$box yMin]
    set y1 [$box yMax]
    set found ""
    for {set k 0} {$k <= 60 && $found eq ""} {incr k} {
      foreach dx [list [expr {-$k * $step}] [expr {$k * $step}]] {
        set nx [expr {[$box xMin] + $dx}]
        if {[clear_of_stacks $stacks $nx [expr {$nx + $width}] $y0 $y1 $step]} {
          set found $dx
          break
        }
      }
    }
    if {$found eq ""} {
      error "route nudge: no spot clear of the grid's via stacks within 60 sites of $name"
    }
    $inst setLocation [expr {$x + $found}] $y
    $inst setPlacementStatus LOCKED
    lappend moved $inst
    puts "route nudge: $name (run $run) moved by [expr {double($found) / [$block getDbUnitsPerMicron]}] um"
  }
  return $moved
}

# After legalization: each listed cell must still be clear of the stacks.
proc release_nudged {moved} {
  set block [ord::get_db_block]
  set stacks [grid_stacks $block]
  foreach inst $moved {
    set box [$inst getBBox]
    set step [[[$inst getMaster] getSite] getWidth]
    if {![clear_of_stacks $stacks [$box xMin] [$box xMax] [$box yMin] [$box yMax] $step]} {
      error "route nudge: [$inst getName] is under a via stack of the grid after legalization"
    }
    $inst setPlacementStatus PLACED
  }
}
