# Port registers on leaves near the mean
# The port budgets count from the registers' mean clock arrival (constraints/aphidel_hs.sdc), and a
# register on a port path may be clocked at most 50 ps from that mean at any corner. The tree builder
# balances the head's leaves only as well as its clusters allow. Each register on a port path of clk
# (the mesh and d2d ports and cfg_clk_phase) whose clock arrives more than PORT_CLOCK_WINDOW from the
# mean is moved to the nearest leaf within PORT_CLOCK_RADIUS of it, behind the same clock gate, whose
# registers arrive within half that window of the mean. Arrivals are the slow corner's, with
# placement parasitics and the clock wires on M5, as the rest of the tree was built.
# The ORFS stage sources this file inside a procedure, so its state lives in a namespace of its own.
namespace eval ::port_clock {
  variable leaf_regs {}
  variable mean 0.0
  variable port_insts {}
  variable domains
  set block [ord::get_db_block]
  set window 15.0
  set radius [ord::microns_to_dbu 40]
  set most_added 4
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match SDF* $master] || [string match DFF* $master]}]
  }

  proc clk_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }

  # The clock gate (or the root) behind a clock net
  proc domain {net} {
    variable domains
    set name [$net getName]
    if {[info exists domains($name)]} {
      return $domains($name)
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set result root
    } else {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set result [$inst getName]
      } else {
        set input [$inst findITerm A]
        set result [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "root" : [domain [$input getNet]]}]
      }
    }
    set domains($name) $result
    return $result
  }

  # Leaves: clock nets that drive register clock pins, with their registers' mean arrival and centre
  set all {}
  set leaf_regs {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set arrival [clk_arrival $inst]
    lappend all $arrival
    dict lappend leaf_regs [$net getName] [list $inst $arrival]
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

  proc leaf_mean {entries} {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    return [expr {$sum / [llength $entries]}]
  }

  # Registers on port paths of clk
  set inputs [get_ports -filter "direction == input" {mesh_* d2d_* cfg_clk_phase}]
  set outputs [get_ports -filter "direction == output" {mesh_* d2d_*}]
  set port_insts {}
  foreach {side ports} [list -from $inputs -to $outputs] {
    set end [expr {$side eq "-from" ? "endpoint" : "startpoint"}]
    foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
      set pin [get_property $path $end]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[is_register $inst]} {
        dict set port_insts [$inst getName] $inst
      }
    }
  }

  proc port_spread {} {
    variable port_insts
    variable mean
    set worst 0.0
    set worst_name ""
    dict for {name inst} $port_insts {
      set off [expr {[clk_arrival $inst] - $mean}]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_name $name
      }
    }
    return [list $worst $worst_name]
  }
  lassign [port_spread] worst worst_name
  utl::info FLW 915 [format "Port registers: %d, mean clock arrival %.1f ps, worst %+.1f ps (%s)." \
    [dict size $port_insts] $mean $worst $worst_name]

  # Late branches
  # Where leaves with port registers arrive late, their parent buffer drives leaf buffers spread far: in
  # run T22's tree the head's southeast corner (the mesh ingress registers) hung on leaves 100 ps after
  # their parent, against about 40 ps elsewhere, and no leaf near the mean lay within reach of them.
  # The late leaf buffers of each such parent get a parent of their own, a copy of it placed at their
  # centre and driven from the same net, which takes their load off the far wire.
  proc leaf_offset {net_name} {
    variable leaf_regs
    variable mean
    variable port_insts
    set sum 0.0
    set count 0
    foreach entry [dict get $leaf_regs $net_name] {
      lassign $entry inst arrival
      if {![dict exists $port_insts [$inst getName]]} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
    return [expr {$count ? $sum / $count - $mean : 0.0}]
  }
  set late_by_parent {}
  dict for {name entries} $leaf_regs {
    if {[leaf_offset $name] <= $window} continue
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf_buffer [$driver getInst]
    set input [$leaf_buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set parent_driver [[$input getNet] getFirstOutput]
    if {$parent_driver eq "NULL" || ![string match BUF* [[[$parent_driver getInst] getMaster] getName]]} continue
    dict lappend late_by_parent [[$parent_driver getInst] getName] $leaf_buffer
  }
  set cloned 0
  dict for {parent_name leaf_buffers} $late_by_parent {
    set parent [$block findInst $parent_name]
    set sum_x 0
    set sum_y 0
    foreach leaf_buffer $leaf_buffers {
      lassign [$leaf_buffer getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set master [$parent getMaster]
    set clone [odb::dbInst_create $block $master port_clock_${cloned}]
    $clone setLocation [expr {$sum_x / [llength $leaf_buffers]}] [expr {$sum_y / [llength $leaf_buffers]}]
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect [[$parent findITerm A] getNet]
    set net [odb::dbNet_create $block port_clock_${cloned}_net]
    $net setSigType CLOCK
    [$clone findITerm Y] connect $net
    foreach leaf_buffer $leaf_buffers {
      set pin [$leaf_buffer findITerm A]
      $pin disconnect
      $pin connect $net
    }
    utl::info FLW 917 "$parent_name: [llength $leaf_buffers] late leaf buffers moved to a copy of it, port_clock_${cloned}."
    incr cloned
  }
  if {$cloned} {
    estimate_parasitics -placement
    set all {}
    set leaf_regs {}
    foreach inst [$block getInsts] {
      if {![is_register $inst]} continue
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL"} continue
      set arrival [clk_arrival $inst]
      lappend all $arrival
      dict lappend leaf_regs [$net getName] [list $inst $arrival]
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    lassign [port_spread] worst worst_name
    utl::info FLW 918 [format "After %d copies: mean clock arrival %.1f ps, worst port register %+.1f ps (%s)." \
      $cloned $mean $worst $worst_name]
  }

  # Candidate leaves near the mean
  set near {}
  dict for {name entries} $leaf_regs {
    if {abs([leaf_mean $entries] - $mean) > $window / 2} continue
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    lappend near [list $name $x $y [domain $net]]
  }

  set moved 0
  set left {}
  set added {}
  dict for {name inst} $port_insts {
    set clock_pin [$inst findITerm CLK]
    set own [$clock_pin getNet]
    set off [expr {[clk_arrival $inst] - $mean}]
    if {abs($off) <= $window} continue
    lassign [$inst getLocation] x y
    set own_domain [domain $own]
    set best ""
    set best_distance $radius
    foreach candidate $near {
      lassign $candidate net_name cx cy cdomain
      if {$net_name eq [$own getName] || $cdomain ne $own_domain} continue
      if {[dict exists $added $net_name] && [dict get $added $net_name] >= $most_added} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $net_name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend left [format "%s %+.1f" $name $off]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [$block findNet $best]
    dict incr added $best
    incr moved
  }
  estimate_parasitics -placement
  lassign [port_spread] worst worst_name
  utl::info FLW 916 [format "%d port registers moved to a leaf nearer the mean; worst now %+.1f ps (%s); %d left outside %.0f ps." \
    $moved $worst $worst_name [llength $left] $window]
  foreach line [lrange $left 0 19] {
    puts "  left: $line"
  }
}
