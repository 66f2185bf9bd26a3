# Head and spine membership
# Legalisation keeps the head's group inside the head and every other cell out of it, but it moves a
# cell only a short way. Global placement lets a few of the group drift east, and the buffers that
# repair adds belong to no group and may stand over a partition. So before each legalisation the
# strays go back to the head's edge, new cells in the head join its group, and new cells further
# east move onto the spine rows.
set block [ord::get_db_block]
set head [$block findGroup head]
set boundary [lindex [[$head getRegion] getBoundaries] 0]

# Spine rows, between the two partition rows and east of the head
set bank_west [[[$block findInst u_bank0] getBBox] xMin]
set bank_south [[[$block findInst u_bank0] getBBox] yMax]
set bank_north [[[$block findInst u_bank4] getBBox] yMin]
set spine_south $bank_north
set spine_north $bank_south
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $bank_west && [$box yMin] >= $bank_south && [$box yMax] <= $bank_north} {
    set spine_south [expr {min($spine_south, [$box yMin])}]
    set spine_north [expr {max($spine_north, [$box yMax])}]
  }
}

set returned 0
set joined 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set head_x [expr {min($x, [$boundary xMax] - [$box getDX])}]
  if {[$inst getGroup] eq $head} {
    if {$head_x != $x} {
      $inst setLocation $head_x $y
      incr returned
    }
  } elseif {[$inst getGroup] eq "NULL"} {
    if {($x + [$box xMax]) / 2 < [$boundary xMax]} {
      $inst setLocation $head_x $y
      $head addInst $inst
      incr joined
    } else {
      set spine_y [expr {min(max($y, $spine_south), $spine_north - [$box getDY])}]
      if {$spine_y != $y} {
        $inst setLocation $x $spine_y
        incr moved
      }
    }
  }
}
utl::info FLW 906 "$returned cells returned to the head, $joined joined it, $moved moved onto the spine."
