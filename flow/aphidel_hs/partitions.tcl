# Partition placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

set head_width 108.0
set column_gap 4.0
set spine_height 12.0

set master [[$block findInst u_bank0] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

set columns_end [expr {$head_width + 4 * $bank_width + 3 * $column_gap}]
if {$columns_end > $die_width + 0.001} {
  utl::error FLW 901 "Four partition columns end at $columns_end um, beyond the die width $die_width um."
}
set spine [expr {$die_top - 2 * $bank_height}]
if {$spine < $spine_height - 0.3 || $spine > $spine_height + 0.3} {
  utl::error FLW 902 "Two partition rows leave a spine of $spine um, not $spine_height um."
}

# Columns start on the M5 track pitch so that the partition pins stay on the top's tracks
set m5_pitch [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $dbu}]

# South row u_bank0 to u_bank3 from west to east, pin edge up. The north row is mirrored about x
# so that its pin edge faces the spine too, and it lies against the north edge above the last row,
# where place_macro would refuse it.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$head_width + $column * ($bank_width + $column_gap)}]
  set x [expr {round(round($x / $m5_pitch) * $m5_pitch * $dbu)}]
  set south [$block findInst u_bank$column]
  $south setOrient R0
  $south setLocation $x [$die yMin]
  $south setPlacementStatus FIRM
  set north [$block findInst u_bank[expr {$column + 4}]]
  $north setOrient MX
  $north setLocation $x [expr {[$die yMax] - [$master getHeight]}]
  $north setPlacementStatus FIRM
}
