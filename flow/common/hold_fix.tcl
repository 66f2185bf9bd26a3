# Bounded hold repair
# Puts one buffer ahead of each register or partition pin whose hold slack is below its margin, where
# the procedure named by allow (called with the pin's name) lets it, and repeats for at most the given
# number of rounds. Unlike repair_timing -hold it always ends: a round that adds nothing stops it.
# The procedure named by margin gives each pin's margin from the pin's name and the path that ends
# there. Returns a dict of the buffers added to each pin. Times are in ps, the kit's Liberty unit.
#
# A new buffer stands on its pin's cell and needs legalizing. On a partition pin it stands on the
# cell that drives the pin's net instead, since the partition's own origin lies far from its pins.
#
# Short branch
# Where the endpoint itself has no setup room (allow refuses it), the buffer goes on the nearest
# cell input pin back along the hold path that allow accepts, so that it delays the short branch
# and not the long one. In run T18, 35 input registers of mesh_ingress and d2d_rx kept their hold
# misses at FF (down to -26.6 ps at u_mesh_ingress.skid[67]/D) because the register's long enable
# path passes through its D pin too, while the port's data reaches it through a mux input of its
# own. A pin is buffered once a round, however many endpoints it serves.
proc fix_hold {buffer_cell largest_margin rounds prefix allow margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $largest_margin -group_path_count 40000 \
      -endpoint_path_count 1]

    # Endpoints and the cell input pins on their paths first: a pin's setup slack starts a search
    # that ends the life of the path objects. Branch pins are listed from the endpoint backwards.
    set ends {}
    set branches {}
    foreach path $paths {
      set name [get_full_name [get_property $path endpoint]]
      if {[get_property $path slack] < [$margin $name $path]} {
        lappend ends $name
        set back {}
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          set pin_name [get_full_name $pin]
          if {$pin_name eq $name || ![llength [get_pins -quiet $pin_name]]} continue
          if {[get_property $pin direction] ne "input"} continue
          set back [linsert $back 0 $pin_name]
        }
        dict set branches $name $back
      }
    }
    set pins {}
    set refused {}
    set branch_count 0
    foreach name $ends {
      set pin [get_pins -quiet $name]
      if {![llength $pin] || [get_property $pin direction] ne "input"} continue
      if {$name in $pins} continue
      if {[$allow $name]} {
        lappend pins $name
        continue
      }
      set placed 0
      foreach branch [dict get $branches $name] {
        if {$branch in $pins} {
          set placed 1
          break
        }
        if {[$allow $branch]} {
          lappend pins $branch
          incr branch_count
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend refused $name
      }
    }
    if {[llength $refused]} {
      puts "hold repair round $round: [llength $refused] pins left for want of setup room:\
        [lrange [lsort $refused] 0 9]"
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
    puts "hold repair round $round: [llength $ends] pins below their margin, $count buffers added,\
      $branch_count of them on a branch pin"
    if {!$count} break
  }
  return $added
}

# Setup room for the sessions that follow
# Writes each cell input pin within 300 ps of a setup miss, with its setup slack, one pin a line.
# Sessions at another corner, which cannot time setup themselves, read it and take 300 ps for a pin
# not listed. Every input pin is listed, not only the endpoints, since a buffer may go on a branch
# pin (fix_hold); with endpoints alone, a branch pin would have read 300 ps whatever its slack.
proc write_setup_room {file_name} {
  set count 0
  set file [open $file_name w]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < 300} {
      puts $file [list [get_full_name $pin] $slack]
      incr count
    }
  }
  close $file
  if {!$count} {
    error "setup room: no pin within 300 ps of a setup miss, which no design here has"
  }
  return $count
}
