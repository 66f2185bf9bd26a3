# Bounded hold repair
# Puts one buffer ahead of each register or partition pin whose hold slack is below its margin, where
# the procedure named by allow (called with the pin's name) lets it, and repeats for at most the given
# number of rounds. Unlike repair_timing -hold it always ends: a round that adds nothing stops it.
# The procedure named by margin gives each pin's margin from the pin's name and the path that ends
# there. Returns a dict of the buffers added to each pin. Times are in ps, the kit's Liberty unit.
#
# A new buffer stands on its pin's cell and needs legalizing. On a partition pin it stands on the
# cell that drives the pin's net instead, since the partition's own origin lies far from its pins.
proc fix_hold {buffer_cell largest_margin rounds prefix allow margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $largest_margin -group_path_count 40000 \
      -endpoint_path_count 1]

    # Endpoints first: a pin's setup slack starts a search that ends the life of the path objects.
    set ends {}
    foreach path $paths {
      set name [get_full_name [get_property $path endpoint]]
      if {[get_property $path slack] < [$margin $name $path]} {
        lappend ends $name
      }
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
      set inst [sta::sta_to_db_inst [$pin instance]]
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[[$inst getMaster] isBlock] && [llength $drivers]} {
        set inst [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
      }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins [list $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_${round}_$count -net_name ${prefix}_net_${round}_$count
      dict incr added $name
      incr count
    }
    puts "hold repair round $round: [llength $ends] pins below their margin, $count buffers added"
    if {!$count} break
  }
  return $added
}
