# Scan chain stitching
# Chain k runs from scan_in[k] into chain k mod 4 of partition k / 4, as the RTL wires it, and from
# the partition's scan_out through a share of the top's scan flops to scan_out[k]. The partitions'
# scan inputs thus keep the port nets of the RTL, so that the netlist's partition inputs match the
# RTL's and the synthesised netlist's; only the scan_out ports, which the RTL drives from the
# partitions, are rewired. The top's flops are dealt by location: sorted south to north into one
# band per chain, so the south row's chains take the southern half of the head, and each band is
# walked east to west, from the spine towards the chain's port on the west edge.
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

  # The partition's scan output leaves the port net, and the chain's last flop drives that net's
  # loads (the port's buffer) instead.
  set bank [$block findInst u_bank[expr {$k / 4}]]
  set bank_output [$bank findITerm "scan_out\[[expr {$k % 4}]\]"]
  set port_net [$bank_output getNet]
  $bank_output disconnect
  set net [odb::dbNet_create $block "scan_chain_${k}_[$bank getName]"]
  $bank_output connect $net

  set length 0
  set previous {}
  foreach flop [lreverse $order] {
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
  foreach load [$port_net getITerms] {
    $load disconnect
    $load connect $net
  }
  foreach port [$port_net getBTerms] {
    $port disconnect
    $port connect $net
  }
  odb::dbNet_destroy $port_net

  puts [format "Scan chain %d: %s, then %d flops, %.0f um between flops" $k [$bank getName] \
    [llength $order] [ord::dbu_to_microns $length]]
}
