# Bounded hold repair
# Puts one buffer ahead of each register pin that misses hold by more than the margin allows, where
# the pin's setup slack leaves room for the buffer's delay at the slow corner, and repeats for at
# most the given number of rounds. Unlike repair_timing -hold it always ends: a round that adds
# nothing stops it. Returns the number of buffers added. The new cells are placed on the pin's cell
# and need legalizing. Times are in ps, the kit's Liberty unit.
proc fix_hold {buffer_cell margin_ps setup_reserve_ps rounds prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 20000 \
      -endpoint_path_count 1]
    # Endpoints first: a pin's setup slack starts a search that ends the life of the path objects.
    set ends {}
    foreach path $paths {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
    set pins {}
    foreach name $ends {
      set pin [get_pins -quiet $name]
      if {![llength $pin] || [get_property $pin direction] ne "input"} continue
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < $setup_reserve_ps} continue
      lappend pins $name
    }
    set count 0
    foreach name $pins {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set inst [sta::sta_to_db_inst [$pin instance]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins [list $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_${round}_$count -net_name ${prefix}_net_${round}_$count
      incr count
    }
    puts "hold repair round $round: [llength $ends] pins within the margin, $count buffers added"
    incr added $count
    if {!$count} break
  }
  return $added
}
