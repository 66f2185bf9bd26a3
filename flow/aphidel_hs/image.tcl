# Top as a table of outlines, for the layout picture
# IMAGE_DB names the stage's database (3_place by default). IMAGE_DRC, when given, is the detailed
# router's violation report, whose markers are drawn as well.
set stage [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set file [open $::env(OBJECTS_DIR)/$stage.tsv w]
set die [$block getDieArea]
puts $file [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]] \t]

# Cells by kind; those east of the head are the spine's
set head_east [[[$block findInst u_bank0] getBBox] xMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind partition
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[$box xMin] >= $head_east} {
    set kind spine
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind logic
  }
  puts $file [join [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]] \t]
}

# Pins
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      puts $file [join [list pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$port getName]] \t]
    }
  }
}
# Router violations
if {[info exists ::env(IMAGE_DRC)]} {
  set report [open $::env(IMAGE_DRC)]
  set units [$block getDefUnits]
  set markers 0
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
      puts $file [join [list violation [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] marker] \t]
      incr markers
    }
  }
  close $report
  puts "image: $markers violation markers"
}
close $file
