# Repair on the routed database, hold at one corner
# Each corner has a session of its own with the sign-off SDC of the functional mode, because with
# both corners loaded OpenSTA gives cfg_clk the slow corner's latency at the fast one, and hold into
# cfg_clk registers (scan inputs next to clk registers, -86 ps at SS after global routing in run
# T8) would be misjudged. The slow session checks each pin's setup slack before a buffer goes in
# and writes what is left for the fast session, which has no setup check of its own.
#
# The same sessions run on the global-route database before detailed routing (ECO_HOLD_DB =
# 5_1_hold.odb), with placement parasitics, so that detailed routing routes the buffers with the
# rest; those on the routed database then mend what the extracted parasitics show.
#
# A session named CORNER_SHIFT reads the shift mode's SDC instead. The flow's other sessions know only
# the functional mode, and run T12's sign-off found hold misses in shift mode alone (-55 ps at SS from
# axi_wstrb and axi_awaddr into u_cfg_regs, whose clock gate the shift mode times inside clk). Like
# the fast session, it takes each pin's setup room from the slow functional session.
set corner $::env(ECO_CORNER)
set mode func
if {[regexp {^(SLOW|FAST)_SHIFT$} $corner -> corner]} {
  set mode shift
}
set database [expr {[info exists ::env(ECO_HOLD_DB)] ? $::env(ECO_HOLD_DB) : "6_1_eco.odb"}]
read_db $::env(RESULTS_DIR)/$database
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
set routed [expr {$database eq "6_1_eco.odb"}]
if {$routed} {
  read_spef $::env(OBJECTS_DIR)/5_route.spef
} else {
  # Global-route parasitics (hold_parasitics.tcl)
  # With placement parasitics and clock wires estimated on M5 (run T16), the routed layout read up to
  # 29 ps less hold slack at FF on scan inputs than this session did, where the two flops hang on
  # different clock leaves whose routed wires are longer than estimated (u_mesh_egress.queue[7][7]:
  # +12.5 ps here, -16.6 ps at sign-off). Global routing sees those wires: -31.5 ps on the same pin.
  # Buffers added by an earlier session have no parasitics; they stand on their pins.
  read_spef $::env(OBJECTS_DIR)/5_1_hold_grt_[string tolower $corner].spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/aphidel_hs_$mode.sdc
# With scan_en held at 1, OpenSTA passes no clock edge through the clock gates, whose test enable it
# drives, and leaves every register behind them untimed (the u_cfg_regs paths above among them). The
# shift sessions therefore leave scan_en free: they time shift mode's clock and delays with both
# states of the scan enable, which holds the shift paths and adds the functional ones.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
puts "ECO: hold at $corner in $mode mode before repair"
report_worst_slack -max
report_worst_slack -min

# Setup room
# A BUFx2 adds at most 30 ps at SS on these short nets; a pin keeps 40 ps of setup slack after its
# last buffer before routing, and 10 ps on the routed database, whose parasitics are sign-off's. With
# 40 ps there, three input registers of mesh_ingress (skid[56] to skid[58], 56 ps of setup room) kept
# their hold misses of up to -15 ps at FF on T16's routed database.
set setup_floor [expr {$routed ? 10 : 40}]
set setup_file $::env(RESULTS_DIR)/[file rootname $database]_setup_room.txt
set added_file $::env(RESULTS_DIR)/[file rootname $database]_hold_added.txt
if {$corner eq "SLOW" && $mode eq "func"} {
  proc allow_buffer {name} {
    set slack [get_property [get_pins $name] slack_max]
    return [expr {$slack eq "INF" || $slack >= $::setup_floor}]
  }
} else {
  set room {}
  set file [open $setup_file]
  while {[gets $file line] >= 0} {
    dict set room {*}$line
  }
  close $file
  # Buffers that the sessions after the slow functional one put ahead of each pin
  set added_before {}
  if {[file exists $added_file]} {
    set file [open $added_file]
    while {[gets $file line] >= 0} {
      dict incr added_before {*}$line
    }
    close $file
  }
  proc allow_buffer {name} {
    global room added_here
    set slack [expr {[dict exists $room $name] ? [dict get $room $name] : 300}]
    global added_before
    set count [expr {[dict exists $added_here $name] ? [dict get $added_here $name] : 0}]
    incr count [expr {[dict exists $added_before $name] ? [dict get $added_before $name] : 0}]
    if {$slack - 30 * ($count + 1) < $::setup_floor} {
      return 0
    }
    dict incr added_here $name
    return 1
  }
  set added_here {}
}

# Margins
# On the routed database the extracted parasitics are sign-off's, and every pin gets ECO_HOLD_MARGIN.
# Before detailed routing the margins come from run T16, where sign-off's FF hold slack was set
# against this session's on the same layout, by class of pin. Scan inputs whose chain neighbour hangs
# on the same clock leaf never came below 10.7 ps at sign-off and lost at most 6.9 ps to it, and other
# register pins at most 11.6 ps (none failed at 5). Scan inputs from another leaf lost up to 17 ps
# (1% beyond 11.8 ps); with a 15 ps margin 2 of T16's 183 misses among them would have been left. The
# spine trunk to the partitions came out 22 ps slower after routing than global routing estimated
# (435 against 413 ps at u_bank0's clock at FF), which its pins' margin covers.
#
# In shift mode, paths from an input port: run T21's sign-off read hold at FF at -14.9 ps in shift
# mode (56 endpoints, the worst axi_awvalid into u_cfg_regs.w_held) and -10.3 ps at TT, on pins
# that these sessions had left at or above their 5 ps margin, so they get 25 ps.
#
# Partition inputs at FF: on run T22's routed database hold at FF read -26.3 ps at u_bank0/req_busy[7],
# -18.8 ps at u_bank0/req_line[0] and -10.9 ps at u_bank4/rst, pins that the global-route database of
# the same layout reads at +60.4, +62.7 and +60.7 ps: 71 to 87 ps lost. On the worst path the head's
# launching leaf came 35 ps earlier after routing (450.5 against 485.5 ps), the trunk to u_bank0's
# clock pin 22.6 ps later (436.3 against 413.7 ps) and the data path 29 ps faster (101.7 against
# 130.8 ps, most of it the wire from the BUFx16f wire buffer to the pin buffer): the head's clock and
# the spine's wires read slower on global routing than extracted, and the trunk faster, all in hold's
# favour on a path from the head into a partition. Only the two partitions beside the head, u_bank0
# and u_bank4, have input pins under 100 ps at FF there (94 pins, 54 to 94 ps), and each of them has
# over 490 ps of setup slack at SS. Partition inputs get 100 ps at FF, which leaves 13 ps after T22's
# largest loss; at SS their hold slack reads over 150 ps and the margin stays 30 ps.
proc pin_margin {name path} {
  if {$::routed} {
    return $::env(ECO_HOLD_MARGIN)
  }
  if {$::mode eq "shift" && [get_property [get_property $path startpoint] is_port]} {
    return 25
  }
  # An output port is an endpoint too, and takes the common margin; fix_hold buffers cell pins only.
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return $::env(ECO_HOLD_MARGIN)
  }
  set inst [$pin instance]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return [expr {$::corner eq "FAST" ? 100 : 30}]
  }
  if {[string match */SI $name]} {
    set start [get_property $path startpoint]
    set launch [get_nets -quiet -of_objects $start]
    set capture [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $inst]/CLK]]
    if {[get_full_name $launch] ne [get_full_name $capture]} {
      return 15
    }
  }
  return $::env(ECO_HOLD_MARGIN)
}

source $::env(PROJECT_DIR)/flow/common/hold_fix.tcl
set prefix [expr {$routed ? "hold_eco" : "hold_grt"}]_[string tolower $corner][expr {$mode eq "shift" ? "_shift" : ""}]
set largest [expr {$routed ? $::env(ECO_HOLD_MARGIN) : ($corner eq "FAST" ? 100 : 30)}]
set added [fix_hold BUFx2_ASAP7_75t_R $largest 8 $prefix allow_buffer pin_margin]
set total 0
foreach count [dict values $added] {
  incr total $count
}
puts "ECO: $total hold buffers at $corner in $mode mode on [dict size $added] pins"
if {$corner eq "SLOW" && $mode eq "func"} {
  file delete $added_file
} else {
  set file [open $added_file a]
  dict for {name count} $added {
    puts $file [list $name $count]
  }
  close $file
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format end -group_path_count 5

# Setup room for the fast session
# Every cell input pin within 300 ps of a setup miss at SS, with its slack (write_setup_room).
if {$corner eq "SLOW" && $mode eq "func"} {
  puts "ECO: setup room of [write_setup_room $setup_file] pins written"
}

write_db $::env(RESULTS_DIR)/$database
