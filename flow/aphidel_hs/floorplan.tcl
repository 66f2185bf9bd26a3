# Head region and spine
source $::env(LEVEL_DIR)/strip.tcl
set block [ord::get_db_block]
set die [$block getDieArea]

# Result merge
# A cell whose every input comes from a partition output or from another such cell belongs to the
# OR of the eight result buses. These cells stay out of the head so that the placer can build the
# merge along the spine and carry one bus per row back to the result register.
set merge_cells [dict create]
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $merge_cells [$inst getName]]} {
      continue
    }
    set inputs 0
    set merged 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr inputs
      set drivers [lmap driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set driver
      }]
      if {![llength $drivers]} {
        set merged 0
        break
      }
      foreach driver $drivers {
        set source [$driver getInst]
        if {!([[$source getMaster] isBlock] || [dict exists $merge_cells [$source getName]])} {
          set merged 0
        }
      }
      if {!$merged} {
        break
      }
    }
    if {$merged && $inputs} {
      dict set merge_cells [$inst getName] 1
      set changed 1
    }
  }
}
utl::info FLW 904 "[dict size $merge_cells] result merge cells are placed along the spine."

# Head fence
# Every other cell of the top is held inside the head. Later buffers join no group, so the place
# hooks add those that land in the head before each legalisation.
set region [odb::dbRegion_create $block head]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$die xMin] [$die yMin] [expr {[$die xMin] + [ord::microns_to_dbu $head_width]}] [$die yMax]
set head [odb::dbGroup_create $region head]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [dict exists $merge_cells [$inst getName]]} {
    continue
  }
  $head addInst $inst
}
utl::info FLW 905 "[llength [$head getInsts]] cells are fenced in the head."
