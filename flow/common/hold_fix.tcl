# Bounded hold repair
# Puts one buffer ahead of each register pin whose hold slack is below the margin, where the
# procedure named by allow (called with the pin's name) lets it, and repeats for at most the given
# number of rounds. Unlike repair_timing -hold it always ends: a round that adds nothing stops it.
# Returns a dict of the buffers added to each pin. The new cells stand on the pin's cell and need
# legalizing. Times are in ps, the kit's Liberty unit.
proc fix_hold {buffer_cell margin_ps rounds prefix allow} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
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
      if {![$allow $name]} continue
      lappend pins $name
    }

    set count 0
    foreach name $pins {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins [list $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_${round}_$count -net_name ${prefix}_net_${round}_$count
      dict incr added $name
      incr count
    }
    puts "hold repair round $round: [llength $ends] pins below the margin, $count buffers added"
    if {!$count} break
  }
  return $added
}
