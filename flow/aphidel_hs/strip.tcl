# Strip sizes from the partition outline
# Two partition rows around the spine set the height, the 1:5 outline the width, and four columns
# of partitions leave the rest of the width at the west end for the head. The column pitch is a
# whole number of M5 tracks so that every partition's pins land on the top's tracks.
set strip_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip_bank [[ord::get_db] findMaster tag_bank]
if {$strip_bank eq "NULL"} {
  utl::error FLW 900 "The tag_bank abstract is not loaded."
}
set bank_width [expr {double([$strip_bank getWidth]) / $strip_dbu}]
set bank_height [expr {double([$strip_bank getHeight]) / $strip_dbu}]
set m5_pitch [expr {double([[[ord::get_db_tech] findLayer M5] getPitch]) / $strip_dbu}]

set spine_height 12.0
set die_height [expr {2 * $bank_height + $spine_height}]
set die_width [expr {5 * $die_height}]

set column_pitch [expr {ceil(($bank_width + 4.0) / $m5_pitch - 1e-6) * $m5_pitch}]
set column_gap [expr {$column_pitch - $bank_width}]
set head_width [expr {floor(($die_width - 3 * $column_pitch - $bank_width) / $m5_pitch + 1e-6) * $m5_pitch}]

# The south edge holds the mesh ports and clk, every other pin on M3 and the rest on M5, and a pin
# needs three M5 tracks at least.
set south_pins 0
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match mesh_* [$port getName]] || [$port getName] eq "clk"} {
    incr south_pins
  }
}
set head_minimum [expr {ceil($south_pins / 2.0) * 3 * $m5_pitch}]
if {$head_width < $head_minimum} {
  utl::error FLW 901 [format "A %.1f x %.1f um partition leaves a head of %.1f um, less than the %.1f um that its %d south pins need." \
    $bank_width $bank_height $head_width $head_minimum $south_pins]
}
