# SRAM clock branch
# The SRAMs are clocked well ahead of the registers. Their read through correction and compare
# (cycle 4) is the longest path of the bank, while their inputs have more than 200 ps to spare. A root
# buffer at the SRAM row takes the clock straight from the port and drives one buffer in each channel,
# next to the clock pins of its two SRAMs.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set port_net [[$block findBTerm clk] getNet]
set sram_net [$block findNet sram_clk]

set pins [lsort -real -index 0 [lmap pin [$sram_net getITerms] {
  lassign [$pin getAvgXY] found x y
  list $x $y $pin
}]]
set xs [lmap pin $pins { lindex $pin 0 }]
set y [lindex $pins 0 1]
set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]

set root [odb::dbInst_create $block $buffer sram_clock_root]
[$root findITerm A] connect $port_net
set trunk [odb::dbNet_create $block sram_clk_trunk]
$trunk setSigType CLOCK
[$root findITerm Y] connect $trunk
$root setLocation $middle [expr {$y + 2 * [ord::microns_to_dbu 1.0]}]
$root setPlacementStatus PLACED

set channel 0
foreach {west east} $pins {
  set leaf [odb::dbInst_create $block $buffer sram_clock_leaf_$channel]
  [$leaf findITerm A] connect $trunk
  set net [odb::dbNet_create $block sram_clk_$channel]
  $net setSigType CLOCK
  [$leaf findITerm Y] connect $net
  foreach pin [list [lindex $west 2] [lindex $east 2]] {
    $pin disconnect
    $pin connect $net
  }
  $leaf setLocation [expr {([lindex $west 0] + [lindex $east 0]) / 2}] [expr {$y - 2 * [ord::microns_to_dbu 1.0]}]
  $leaf setPlacementStatus PLACED
  incr channel
}
odb::dbNet_destroy $sram_net
global_connect
detailed_placement

# Port budgets after the tree
# The port delays count from the registers' mean clock arrival, which exists only now, so the SDC is
# read again before the repair that the stock flow would have run on the old delays.
set ::clock_tree_built 1
read_sdc $::env(TAG_BANK_SDC)
set_propagated_clock [all_clocks]

# Scan enable
# Sign-off holds scan_en constant in both modes. The flow leaves it free for hold repair on the shift
# paths, but its setup at the functional period is no real path and cannot be met at the clock gates,
# whose clock arrives 150 ps ahead of the registers. It gets the shift period instead.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]

set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair
repair_timing_helper
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
