# Figures of a placed level: cells, area, utilization, threshold voltages and slack
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

# Cells
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set counts {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind "clock gate"
  } elseif {[string match BUF* $name] || [string match INV* $name]} {
    set kind "buffer or inverter"
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
}
set cells 0
set cell_area 0
foreach kind {flop "clock gate" logic "buffer or inverter" macro physical} {
  if {![dict exists $counts $kind]} continue
  puts [format "%-20s %7d %9.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ni {macro physical}} {
    incr cells [dict get $counts $kind]
    set cell_area [expr {$cell_area + [dict get $areas $kind]}]
  }
}
puts [format "%-20s %7d %9.1f um2" "standard cells" $cells $cell_area]

# Utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron}]
set used [expr {$cell_area + [dict get $areas macro] + [dict get $areas physical]}]
puts [format "Core %.0f um2, utilization %.1f%% (cells, taps and SRAMs)" $core_area [expr {100 * $used / $core_area}]]

# Threshold voltages
source $::env(PROJECT_DIR)/flow/common/vt_share.tcl

# Slack
# Setup at the slow corner and hold at the fast one, with ideal clocks before the tree.
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "Setup WNS %.1f ps, TNS %.1f ps at the slow corner" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
puts [format "Hold WNS %.1f ps, TNS %.1f ps at the fast corner" \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
