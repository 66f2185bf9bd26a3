# Scan chain stitching
# Chain k runs from scan_in[k] through a share of the top's scan flops into chain k mod 4 of
# partition k / 4, whose scan_out drives scan_out[k] as the RTL wires it. The top's flops are dealt
# by location: sorted south to north into one band per chain, so the south row's chains take the
# southern half of the head, and each band is walked west to east, from its port towards the spine.
set block [ord::get_db_block]
set chains 32

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

for {set k 0} {$k < $chains} {incr k} {
  set band [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
  set order [lsort -integer -index 0 $band]

  # The partition's scan input leaves the port net, which becomes the head of the chain.
  set bank [$block findInst u_bank[expr {$k / 4}]]
  set bank_input [$bank findITerm "scan_in\[[expr {$k % 4}]\]"]
  set net [$bank_input getNet]
  $bank_input disconnect

  set length 0
  set previous {}
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${k}_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
    if {[llength $previous]} {
      incr length [expr {abs([lindex $flop 0] - [lindex $previous 0]) + abs([lindex $flop 1] - [lindex $previous 1])}]
    }
    set previous $flop
  }
  $bank_input connect $net

  puts [format "Scan chain %d: %d flops into %s, %.0f um between flops" $k [llength $order] \
    [$bank getName] [ord::dbu_to_microns $length]]
}
