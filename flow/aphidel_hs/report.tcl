# Placement report: slack, spine paths and head congestion
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Slack at the slow corner
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Cells
set cells 0
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match BUF* [$master getName]]} {
    incr buffers
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set head [lindex [[$block findRegion head] getBoundaries] 0]
set head_area [expr {[ord::dbu_to_microns [$head getDX]] * [ord::dbu_to_microns [$head getDY]]}]
puts [format "Top cells %d (%d buffers), %.0f um2, %.1f%% of the head" $cells $buffers $area [expr {100 * $area / $head_area}]]
source $::env(PROJECT_DIR)/flow/common/vt_share.tcl

# Worst paths by group
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {capacitance slew fanout} -digits 1

# Spine paths
# Issue register to each partition's inputs, and each partition's outputs to the result register
puts "\nPartition  to inputs (arrival, slack)  from outputs (arrival, slack)"
for {set bank 0} {$bank < 8} {incr bank} {
  set row "u_bank$bank"
  foreach way {to from} pattern {req_* rsp_*} {
    set path [find_timing_paths -$way [get_pins u_bank$bank/$pattern] -path_delay max -corner slow]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    append row [format "  %8.1f %8.1f" $arrival [get_property $path slack]]
  }
  puts $row
}
foreach bank {3 7} {
  report_checks -to [get_pins u_bank$bank/req_*] -path_delay max -corner slow -fields {capacitance slew fanout} -digits 1
  report_checks -from [get_pins u_bank$bank/rsp_*] -path_delay max -corner slow -fields {capacitance slew fanout} -digits 1
}

# Routing demand
# Global routing without repair gives each layer's use of the head, which both 256-bit buses
# cross from the south pins to the north pins.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/aphidel_hs_congestion.rpt
set segments $::env(OBJECTS_DIR)/aphidel_hs_segments.txt
grt::write_segments $segments
set head_xmax [ord::dbu_to_microns [$head xMax]]
set head_ymax [ord::dbu_to_microns [$head yMax]]
set used {}
set file [open $segments]
while {[gets $file line] >= 0} {
  if {[llength $line] != 6} {
    continue
  }
  lassign $line x0 y0 layer0 x1 y1 layer1
  if {$layer0 ne $layer1} {
    continue
  }
  set x0 [expr {min(max($x0 / 1000.0, 0), $head_xmax)}]
  set x1 [expr {min(max($x1 / 1000.0, 0), $head_xmax)}]
  if {![dict exists $used $layer0]} {
    dict set used $layer0 0.0
  }
  dict set used $layer0 [expr {[dict get $used $layer0] + abs($x1 - $x0) + abs($y1 - $y0) / 1000.0 * ($x0 < $head_xmax)}]
}
close $file
puts "\nLayer  head wire (um)  head tracks (um)  use"
foreach layer {M2 M3 M4 M5 M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set capacity [expr {$head_ymax / $pitch * $head_xmax}]
  } else {
    set capacity [expr {$head_xmax / $pitch * $head_ymax}]
  }
  set wire [expr {[dict exists $used $layer] ? [dict get $used $layer] : 0}]
  puts [format "%-5s  %14.0f  %16.0f  %4.1f%%" $layer $wire $capacity [expr {100 * $wire / $capacity}]]
}
