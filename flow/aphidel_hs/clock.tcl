# Head fence
# The fence has done its work once the cells are placed. The tree's buffers join no group, and
# legalization would push every one of them out of the head, so the region goes before the tree.
set block [ord::get_db_block]
set head [$block findGroup head]
if {$head ne "NULL"} {
  set region [$head getRegion]
  odb::dbGroup_destroy $head
  odb::dbRegion_destroy $region
}

# Partitions off the head's tree
# The tree builder would put the partitions on one tree with the 194 clock gates and balance the head
# to it through chains of delay buffers in every branch. They get the spine trunk of spine_clock.tcl
# after the tree instead.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
  }
}

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M6, so the tree
# builder and the repair after it use the M5 figures.
set_wire_rc -clock -layer M5
