# Placed top as a table of outlines, for the layout picture
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set file [open $::env(OBJECTS_DIR)/3_place.tsv w]
set die [$block getDieArea]
puts $file [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]] \t]

# Cells by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind partition
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[$inst getGroup] eq "NULL"} {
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
close $file
