# Pin placement
source $::env(LEVEL_DIR)/strip.tcl
set block [ord::get_db_block]

# Port names matching a pattern, bus bits in index order
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        set base $name
        set index 0
      }
      lappend found [list $base $index $name]
    }
  }
  set found [lsort -integer -index 1 $found]
  set found [lsort -index 0 $found]
  return [lmap entry $found {lindex $entry 2}]
}

# Spread pins evenly along one edge between two offsets, rotating over the layers given
proc spread_pins {pins edge from to layers} {
  set block [ord::get_db_block]
  set die_top [expr {double([[$block getDieArea] yMax]) / [$block getDefUnits]}]
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set offset [expr {$from + ($i + 0.5) * $step}]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    switch $edge {
      south { set location [list $offset 0] }
      north { set location [list $offset $die_top] }
      west { set location [list 0 $offset] }
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -force_to_die_boundary
  }
}

# Data columns
# Bit i of both 256-bit buses shares one column of the head: write data and read data on the
# south edge, transmit and receive flits straight above on the north edge. The last 26 um of the
# head's edges hold the control pins.
set data_end [expr {$head_width - 26.0}]
set south_data {}
set north_data {}
for {set i 0} {$i < 256} {incr i} {
  lappend south_data "mesh_wdat_data\[$i\]" "mesh_rsp_data\[$i\]"
  lappend north_data "d2d_tx_flit\[$i\]" "d2d_rx_flit\[$i\]"
}
spread_pins $south_data south 0.5 $data_end {M3 M5}
spread_pins $north_data north 0.5 $data_end {M3 M5}

# Mesh control
# Responses and write data sit next to their data columns, requests and acknowledges at the east
# end of the head next to the spine root, with clk between them.
set response_control [concat [ports_matching mesh_rsp_v*] [ports_matching mesh_rsp_r*] \
  [ports_matching mesh_rsp_beat] [ports_matching mesh_rsp_status*] [ports_matching mesh_rsp_id*] \
  [ports_matching mesh_wdat_v*] [ports_matching mesh_wdat_r*] [ports_matching mesh_wdat_last] \
  [ports_matching mesh_wdat_id*] [ports_matching mesh_ack_*]]
set request_control [concat [ports_matching mesh_req_v*] [ports_matching mesh_req_r*] \
  [ports_matching mesh_req_op*] [ports_matching mesh_req_id*] [ports_matching mesh_req_addr*]]
set clock_offset [expr {$head_width - 14.0}]
spread_pins $response_control south $data_end [expr {$clock_offset - 0.5}] {M3 M5}
place_pin -pin_name clk -layer M5 -location [list $clock_offset 0] -force_to_die_boundary
spread_pins $request_control south [expr {$clock_offset + 0.5}] [expr {$head_width - 0.5}] {M3 M5}

# D2D control
set receive_control [concat [ports_matching d2d_rx_valid] [ports_matching d2d_rx_credit]]
for {set i 256} {$i < 270} {incr i} {
  lappend receive_control "d2d_rx_flit\[$i\]"
}
set transmit_control [concat [ports_matching d2d_tx_valid] [ports_matching d2d_tx_credit]]
for {set i 256} {$i < 354} {incr i} {
  lappend transmit_control "d2d_tx_flit\[$i\]"
}
spread_pins [concat $receive_control $transmit_control] north $data_end [expr {$head_width - 0.5}] {M3 M5}

# West edge
# Chains 0 to 15 serve the south row and 16 to 31 the north row, so their ports sit at the matching
# ends of the edge, with configuration, resets and strap between them.
set south_scan {}
set north_scan {}
for {set k 0} {$k < 16} {incr k} {
  lappend south_scan "scan_in\[$k\]" "scan_out\[$k\]"
  lappend north_scan "scan_in\[[expr {$k + 16}]\]" "scan_out\[[expr {$k + 16}]\]"
}
set configuration [concat [ports_matching rst_n] [ports_matching cfg_rst_n] [ports_matching test_mode] \
  [ports_matching scan_en] [ports_matching slice_id*] [ports_matching cfg_clk_phase] \
  [ports_matching axi_aw*] [ports_matching axi_w*] [ports_matching axi_b*] \
  [ports_matching axi_ar*] [ports_matching axi_r*]]
spread_pins $south_scan west 2.0 [expr {0.22 * $die_height}] {M4}
spread_pins $configuration west [expr {0.24 * $die_height}] [expr {0.76 * $die_height}] {M4}
spread_pins $north_scan west [expr {0.78 * $die_height}] [expr {$die_height - 2.0}] {M4}

# Every port must have been placed above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    utl::error FLW 903 "Port [$bterm getName] has no place on the floorplan."
  }
}
