# Head and spine membership
# Legalisation keeps the head's group inside the head and every other cell out of it, but it moves a
# cell only a short way. Global placement lets a few of the group drift east, and the buffers that
# repair adds belong to no group and may stand over a partition. So before each legalisation the
# strays go back to the head's edge, new cells in the head join its group, and new cells further
# east move onto the spine rows.
set block [ord::get_db_block]
set head [$block findGroup head]
set boundary [lindex [[$head getRegion] getBoundaries] 0]
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set spine_south [[[$block findInst u_bank0] getBBox] yMax]
set spine_north [[[$block findInst u_bank4] getBBox] yMin]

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
      set spine_y [expr {min(max($y, $spine_south + $halo), $spine_north - $halo - [$box getDY])}]
      if {$spine_y != $y} {
        $inst setLocation $x $spine_y
        incr moved
      }
    }
  }
}
utl::info FLW 906 "$returned cells returned to the head, $joined joined it, $moved moved onto the spine."
