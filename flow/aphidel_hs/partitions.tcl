# Partition placement
source $::env(LEVEL_DIR)/strip.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set master [[$block findInst u_bank0] getMaster]

# South row u_bank0 to u_bank3 from west to east, pin edge up. The north row is mirrored about x
# so that its pin edge faces the spine too, and it lies against the north edge above the last row,
# where place_macro would refuse it.
for {set column 0} {$column < 4} {incr column} {
  set x [ord::microns_to_dbu [expr {$head_width + $column * $column_pitch}]]
  set south [$block findInst u_bank$column]
  $south setOrient R0
  $south setLocation $x [$die yMin]
  $south setPlacementStatus FIRM
  set north [$block findInst u_bank[expr {$column + 4}]]
  $north setOrient MX
  $north setLocation $x [expr {[$die yMax] - [$master getHeight]}]
  $north setPlacementStatus FIRM
}
