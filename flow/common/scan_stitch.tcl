# Scan chain stitching
# The scan flops are dealt into SCAN_CHAINS chains of nearly equal length by location. The core is cut
# west to east into one column of flops per chain, and each chain runs south through the west half of
# its column and back north through the east half, serpentine in bands of four rows, so that it starts
# and ends near its ports on the north edge. scan_in[k] and scan_out[k] end chain k.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc serpentine {flops band direction} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
  }
  set order [lsort -integer [dict keys $bands]]
  if {$direction eq "south"} {
    set order [lreverse $order]
  }
  set result {}
  set eastward 1
  foreach key $order {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend result {*}$row
    set eastward [expr {!$eastward}]
  }
  return $result
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

# Port buffer
# The master that port buffering gave the other outputs, for the scan outputs that it passed by.
set port_buffer NULL
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
  set source [driver [$port getNet]]
  if {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
    set port_buffer [[$source getInst] getMaster]
    break
  }
}

for {set k 0} {$k < $chains} {incr k} {
  set column [lrange $flops [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
  set half [expr {[llength $column] / 2}]
  set order [concat \
    [serpentine [lrange $column 0 [expr {$half - 1}]] $band south] \
    [serpentine [lrange $column $half end] $band north]]

  # Chain head
  # Port buffering may have put a buffer behind the port, whose output is then the head.
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $port connect $net
  }
  while {[llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set net [[$buffer findITerm Y] getNet]
  }

  # Chain body
  set length 0
  set previous {}
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {[llength $previous]} {
      incr length [expr {abs([lindex $flop 0] - [lindex $previous 0]) + abs([lindex $flop 1] - [lindex $previous 1])}]
    }
    set previous $flop
  }

  # Chain tail
  # scan_out[k] is tied low in the RTL, and port buffering passes a tied port by. The tie, behind any
  # port buffer, gives way to the last flop, and a port left without a buffer gets one at that flop.
  set port [$block findBTerm "scan_out\[$k\]"]
  set sink $port
  set source [driver [$sink getNet]]
  while {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
    set sink [[$source getInst] findITerm A]
    set source [driver [$sink getNet]]
  }
  if {$sink eq $port} {
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$k]
    $buffer setLocation {*}[[lindex $order end 2] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_tail_$k]
    [$buffer findITerm Y] connect $net
  }
  set tied [$sink getNet]
  $sink disconnect
  $sink connect $net
  if {$source ne "NULL" && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [$source getInst]
    odb::dbNet_destroy $tied
  }

  puts [format "Scan chain %d: %d flops, %.0f um between flops" $k [llength $order] [ord::dbu_to_microns $length]]
}

# Supplies of the cells that timing-driven placement inserted
# They come after the floorplan's connection rules were applied, and the database saved here is
# checked for unconnected supplies.
global_connect
