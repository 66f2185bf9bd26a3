# Layer adjustment over the head
# With the platform's 0.25 on every layer, global routing put 69% of the wire on M2 and M3, and
# detailed routing met 32,591 violations after its first pass, nearly all on M2 and M3, and needed
# an hour for that pass (run T8). Less room on the lower layers sends wire up to M4 to M6. Over the
# whole die the same adjustment pushed the spine's clock trunk onto a detour that made the
# partitions' clock 750 ps late (run T9), so it applies over the head alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set head [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[[[$block findInst u_bank0] getBBox] xMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set_global_routing_region_adjustment $head -layer M2 -adjustment 0.6
set_global_routing_region_adjustment $head -layer M3 -adjustment 0.5
set_global_routing_region_adjustment $head -layer M4 -adjustment 0.35
puts "Layer adjustment over the head, $head um"
