# Cell libraries and the endpoint check of the flat timing scripts (flat_timing.tcl, port_reference.tcl)

# The flow's cell libraries in all three flavours at one corner, and the SRAM's typical view, which the
# SDC derates at every corner
proc read_cell_libraries {corner} {
  set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM
  set tag [string toupper $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $nldm/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${version}.lib*]
    }
  }
  read_liberty -corner $corner $nldm/fakeram_256x64.lib
}

# Shift mode's clock gates
# The shift SDC holds scan_en at 1, and OpenSTA then passes no clock through an ICG cell whose SE pin
# the port drives, so every register behind a clock gate goes untimed. scan_en is left free instead,
# and both states of the enable are timed. Given the reference of the port budgets, it takes the
# budget that shift gives every other port.
proc free_scan_enable {{reference {}}} {
  unset_case_analysis [get_ports scan_en]
  if {[llength $reference]} {
    set_input_delay {*}$reference -max 3000 [get_ports scan_en]
    set_input_delay {*}$reference -min 0 [get_ports scan_en]
  }
}

# Untimed endpoints
# Every endpoint that no constant holds must have a setup and a hold slack. OpenSTA's own list of
# unconstrained endpoints (check_setup) misses the data pins of a register whose clock stops on the
# way, and lists pins that only a set_max_delay from a port bounds, so the slack of each endpoint is
# read instead. cuts holds triples {label sides pins}: endpoints that an exception of the SDC cuts on
# those sides. Prints the counts and returns the untimed checks that no cut explains.
proc check_endpoints {cuts} {
  set excused {}
  foreach {label sides pins} $cuts {
    foreach pin $pins {
      foreach side $sides {
        dict set excused [get_full_name $pin],$side $label
      }
    }
  }

  # Endpoints are listed after a timing update, which applies the constants.
  sta::worst_slack_cmd max
  set total 0
  set open 0
  set failed {}
  set cut {}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set sides {}
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {$slack eq "INF"} {
        lappend sides $side
      } elseif {![string is double -strict $slack]} {
        error "unparsed $side slack '$slack' at $name"
      }
    }
    if {[llength $sides] && [ends_no_path $pin]} {
      incr open
      continue
    }
    incr total
    foreach side $sides {
      if {[dict exists $excused $name,$side]} {
        dict incr cut [dict get $excused $name,$side]
      } else {
        lappend failed "$name ([dict get {max setup min hold} $side])"
      }
    }
  }
  if {$total == 0} {
    error "no endpoints found"
  }

  set counts [list "$total endpoints" "[llength $failed] untimed checks" "$open pins ending no path"]
  dict for {label count} $cut {
    lappend counts "$count $label"
  }
  puts "endpoints: [join $counts {, }]"
  return $failed
}

# OpenSTA lists as an endpoint every pin past which nothing is timed, check or none. Those without a
# check end no path: a cell output that drives nothing (a dummy load of the clock tree, the unused
# sum of a half adder), a pin whose every onward arc a constant disables (a reset mux input that
# test_mode deselects), and a pin of a clock network, where the clock meets a generated clock's
# source (the clock pin of cfg_clk's gate). Any other arc or load, or an arc disabled for another
# reason such as a loop, leaves the pin counted.
proc ends_no_path {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    if {[regexp {setup|hold|recovery|removal} [[$edges next] role]]} {
      $edges finish
      return 0
    }
  }
  $edges finish
  if {[sta::is_clock $pin]} {
    return 1
  }
  set onward 0
  set blocked 0
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    incr onward
    incr blocked [[$edges next] is_disabled_constant]
  }
  $edges finish
  if {$onward} {
    return [expr {$blocked == $onward}]
  }
  set net [$pin net]
  return [expr {[get_property $pin direction] eq "output" && ($net eq "NULL"
    || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1)}]
}
