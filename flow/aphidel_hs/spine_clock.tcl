# Spine clock
# The partitions are off the tree that CTS builds for the head. Here a trunk of BUFx24 from the clk
# port, about one every 90 um, runs up to the spine and east to its middle, splits into a west and an
# east half and ends in one tap per column, which drives the clk pins of the south and the north
# partition. The trunk is symmetric, so every partition pin sees about the same delay.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set spine_y [expr {([[[$block findInst u_bank0] getBBox] yMax] + [[[$block findInst u_bank4] getBBox] yMin]) / 2}]
set hop [ord::microns_to_dbu 90]

# The head tree's root, before the trunk joins the port net
set head_roots [$clock_net getITerms]

proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Column taps under the partitions' clock pins
set taps {}
for {set column 0} {$column < 4} {incr column} {
  set pin_box [[[$block findInst u_bank$column] findITerm clk] getBBox]
  lappend taps [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
}
set centre [expr {([lindex $taps 0] + [lindex $taps 3]) / 2}]

# Port to the spine, then east to its middle
set net $clock_net
set index 0
for {set y [expr {[$port_box yMax] + $hop / 2}]} {$y < $spine_y} {incr y $hop} {
  set net [clock_buffer clk_trunk_$index $port_x $y $net]
  incr index
}
for {set x $port_x} {$x < $centre} {set x [expr {min($x + $hop, $centre)}]} {
  set net [clock_buffer clk_trunk_$index $x $spine_y $net]
  incr index
}
set centre_net [clock_buffer clk_trunk_centre $centre $spine_y $net]

# Halves and taps
foreach side {west east} columns {{0 1} {2 3}} {
  set half [expr {([lindex $taps [lindex $columns 0]] + [lindex $taps [lindex $columns 1]]) / 2}]
  set middle [clock_buffer clk_trunk_${side}_middle [expr {($centre + $half) / 2}] $spine_y $centre_net]
  set half_net [clock_buffer clk_trunk_$side $half $spine_y $middle]
  foreach column $columns {
    set tap_net [clock_buffer clk_tap_$column [lindex $taps $column] $spine_y $half_net]
    foreach bank [list $column [expr {$column + 4}]] {
      [[$block findInst u_bank$bank] findITerm clk] connect $tap_net
    }
  }
}
utl::info FLW 910 "Spine clock trunk of [expr {$index + 7}] buffers and 4 taps."

# Head delay
# The head's registers must see the clock when the partitions' registers do: at a partition pin's
# arrival plus the partition's longest clock tree path, which its slow view gives. The difference to
# the head's mean arrival goes into a chain of buffers in front of the head tree's root, where it is
# common to every head register and so costs no skew between them.
set tree_delay {}
foreach library $::env(SLOW_LIB_FILES) {
  if {[string match *tag_bank* $library]} {
    set file [open $library]
    set text [read $file]
    close $file
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $text -> rise fall
    set tree_delay [expr {($rise + $fall) / 2}]
  }
}
if {$tree_delay eq ""} {
  utl::error FLW 911 "No max_clock_tree_path in the partition's slow view."
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sum 0.0
foreach bank {0 1 2 3 4 5 6 7} {
  set sum [expr {$sum + [get_property [get_pins u_bank$bank/clk] arrival_max_rise]}]
}
set partition_arrival [expr {$sum / 8 + $tree_delay}]
set sum 0.0
set registers [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"]
foreach pin $registers {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set head_arrival [expr {$sum / [llength $registers]}]

set buffer_delay 26.0
set count [expr {max(0, int(round(($partition_arrival - $head_arrival) / $buffer_delay)))}]
foreach root $head_roots {
  set inst [$root getInst]
  set location [$inst getLocation]
  $root disconnect
  set net $clock_net
  for {set i 0} {$i < $count} {incr i} {
    set net [clock_buffer clk_head_delay_$i [lindex $location 0] [lindex $location 1] $net]
  }
  $root connect $net
}
utl::info FLW 912 [format "Partition registers at %.0f ps (pins plus %.0f ps inside), head registers at %.0f ps: %d delay buffers." \
  $partition_arrival $tree_delay $head_arrival $count]
