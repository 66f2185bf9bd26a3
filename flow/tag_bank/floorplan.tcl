# Starting utilization
set block [ord::get_db_block]
set cell_area 0
set sram_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set micron [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "Starting utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $sram_area) / $core_area}] \
  [expr {$cell_area / $micron}] [expr {$sram_area / $micron}] [expr {$core_area / $micron}]]

# Scan flops
source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl
