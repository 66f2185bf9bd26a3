# Partition pins
# Every port is on the north edge, which faces the spine, on M5 and near the middle: the clock in the
# middle, the inputs to its west and the outputs to its east, each group in name order, every fourth
# track.
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $layer] getGridX]
set pitch 4
set length 0.240

set inputs {}
set outputs {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  if {$name eq "clk"} continue
  if {[$port getIoType] eq "INPUT"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}

# Clock track
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set centre 0
while {[lindex $tracks $centre] < $middle} {
  incr centre
}

# Order along the edge
set order [concat [lsort -dictionary $inputs] clk [lsort -dictionary $outputs]]
set first [expr {$centre - $pitch * [llength $inputs]}]
set top [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]

foreach name $order {
  set x [ord::dbu_to_microns [lindex $tracks $first]]
  place_pin -pin_name $name -layer M5 -location [list $x $top] -pin_size [list 0.024 $length]
  incr first $pitch
}
