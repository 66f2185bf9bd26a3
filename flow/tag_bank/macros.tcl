# SRAM placement
# The eight way SRAMs stand in a row on the south edge of the core, in pairs, west to east in name
# order. The west SRAM of each pair is mirrored (MY), so that both pin edges face the channel between
# them, where the correction and compare logic of those two ways is placed. The backs of neighbouring
# pairs are apart only by their row halos, which leaves every spare micron to the channels.
set block [ord::get_db_block]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]

set master [[$block findInst [lindex $srams 0]] getMaster]
set width [$master getWidth]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set pairs [expr {[llength $srams] / 2}]
set channel [expr {([$core dx] - 2 * $pairs * $width - 2 * $halo * ($pairs - 1)) / $pairs}]
set site [[lindex [$block getRows] 0] getSpacing]
set channel [expr {$channel / $site * $site}]
puts "SRAM channel width [ord::dbu_to_microns $channel] um"

set x [$core xMin]
set y [ord::dbu_to_microns [$core yMin]]
foreach {west east} $srams {
  place_macro -macro_name $west -location [list [ord::dbu_to_microns $x] $y] -orientation MY
  set x [expr {$x + $width + $channel}]
  place_macro -macro_name $east -location [list [ord::dbu_to_microns $x] $y] -orientation R0
  set x [expr {$x + $width + 2 * $halo}]
}
