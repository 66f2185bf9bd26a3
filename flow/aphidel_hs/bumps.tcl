# Bumps
# The supply enters through bumps on the M9 straps, drawn as block pins 16 um long on rows 50 um
# apart. They replace the pins that the grid generator makes of the edge shapes, so that drop
# analysis feeds the grid only where a bump lands.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set bump_rows [lmap offset {-75 -25 25 75} {expr {$middle + [ord::microns_to_dbu $offset]}}]
set half_length [ord::microns_to_dbu 8]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $name]
    $port setIoType INOUT
  }
  $port setSigType [$net getSigType]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }

  set bumps 0
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m9} {
        continue
      }
      foreach y $bump_rows {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $m9 [$shape xMin] [expr {$y - $half_length}] [$shape xMax] [expr {$y + $half_length}]
        $pin setPlacementStatus FIRM
        incr bumps
      }
    }
  }
  utl::info FLW 907 "$name has $bumps bumps."
}
