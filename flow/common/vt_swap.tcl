# Flavour swap
# Moves each cell that drives a point of the paths one flavour along the order given (RVT, LVT, SLVT
# from slow to fast), and returns the number of cells swapped. The cells are gathered first, because
# a swap ends the life of the path objects. The clock tree is left alone: points before the
# startpoint are the launching clock's. Where allow names a procedure, a driver pin that it refuses
# keeps its flavour and is listed in ::swap_refused.
set ::swap_refused {}
proc swap_paths {paths order {setup_floor ""} {allow ""}} {
  set drivers {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set data 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq $start} {
        set data 1
      }
      if {$data && [sta::pin_direction $pin] eq "output"} {
        dict set drivers [get_full_name $pin] $pin
      }
    }
  }
  set swapped 0
  dict for {name pin} $drivers {
    set inst [$pin instance]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [get_property $inst ref_name] -> base flavour]} continue
    set next [lsearch -exact $order $flavour]
    if {$next < 0 || $next == [llength $order] - 1} continue
    if {$setup_floor ne "" && [get_property $pin slack_max] < $setup_floor} continue
    if {$allow ne "" && ![$allow $pin]} {
      if {$name ni $::swap_refused} {
        lappend ::swap_refused $name
      }
      continue
    }
    set cell $base[lindex $order [expr {$next + 1}]]
    if {![llength [get_lib_cells -quiet */$cell]]} continue
    replace_cell $inst $cell
    incr swapped
  }
  return $swapped
}

# Swaps along the paths of one kind (max or min) whose slack is below the target (0 unless given) for
# at most ten rounds, until none is left or a round swaps nothing, and returns the number of cells
# swapped. allow is passed on to swap_paths.
proc swap_until_met {delay order {setup_floor ""} {target 0} {allow ""}} {
  set swaps 0
  for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay $delay -slack_max $target -group_path_count 200 -endpoint_path_count 1]
    if {![llength $paths]} break
    set count [swap_paths $paths $order $setup_floor $allow]
    incr swaps $count
    if {!$count} break
  }
  return $swaps
}
