# Holds a floorplanned or placed database to the floorplan and scan targets of its level.
# Usage: openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
#   with DESIGN (tag_bank or aphidel_hs), ODB, CONFIG (the flow's config.mk)
#   and optionally CHAINS=1 once scan chains are stitched.

set design $::env(DESIGN)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
set checks 0

proc report_check {name passed text} {
  global failures checks
  incr checks
  if {$passed} {
    puts "pass $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Flow settings
set config [open $::env(CONFIG)]
set settings [read $config]
close $config
set top_layer ""
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> top_layer
set expected_layer [dict get {tag_bank M6 aphidel_hs M7} $design]
report_check routing_layers [expr {$top_layer eq $expected_layer}] \
  "MAX_ROUTING_LAYER is '$top_layer', the level routes up to $expected_layer"

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] eq "tag_bank"} {
      lappend partitions $inst
    } else {
      lappend macros $inst
    }
  }
  if {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW BLOCK ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "die %.2f x %.2f um, core area %.0f um2, utilization %.1f%%" $die_width $die_height $core_area $utilization]

# Pin sides
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [list west [expr {$x - [$die xMin]}]] \
    [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] \
    [list north [expr {[$die yMax] - $y}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

proc check_pins {pattern side x_low x_high layers} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[pin_side $bterm] ne $side || $x < $x_low || $x > $x_high || [pin_layer $bterm] ni $layers} {
      lappend wrong $name
    }
  }
  report_check "pins/$pattern" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins, [llength $wrong] off the $side edge span $x_low..$x_high um or off layers $layers: [lrange $wrong 0 4]"
}

if {$design eq "tag_bank"} {
  # Partition: 52% start, SRAM row on the south edge, pins north
  set floorplan_stage [string match *2_floorplan* $::env(ODB)]
  if {$floorplan_stage} {
    report_check utilization [expr {$utilization >= 50.0 && $utilization <= 54.0}] \
      [format "%.1f%% at the floorplan, target 52%%" $utilization]
  } else {
    report_check utilization [expr {$utilization >= 50.0 && $utilization <= 70.0}] \
      [format "%.1f%% after placement, started at 52%%" $utilization]
  }
  report_check outline [expr {$die_width <= 200.5 && $die_height <= 86.5}] \
    [format "%.2f x %.2f um, within the 200 x 86 um that the top allows a partition" $die_width $die_height]
  report_check macros/count [expr {[llength $macros] == 8}] "[llength $macros] SRAMs, 8 expected"

  set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $macros]
  set wrong {}
  set index 0
  foreach inst $ordered {
    set box [$inst getBBox]
    set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected || [um [expr {[$box yMin] - [$core yMin]}]] > 1.0} {
      lappend wrong "[$inst getName]:[$inst getOrient]"
    }
    incr index
  }
  report_check macros/row [expr {[llength $wrong] == 0}] \
    "SRAMs west to east alternate MY and R0 on the south core edge; off: $wrong"

  # Pin edges of each pair face each other across a logic channel
  set channels {}
  foreach {left right} $ordered {
    lappend channels [format %.1f [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]]
  }
  set narrow [lsearch -all -inline -real -exact [lmap width $channels {expr {$width < 8.0 ? 1.0 : 0.0}}] 1.0]
  report_check macros/channels [expr {[llength $narrow] == 0}] "pin channels of $channels um, at least 8 um each"

  # Keep-outs around the SRAMs
  # No standard cell may sit within the macro halo that the flow settings give.
  set halo_x 0.0
  set halo_y 0.0
  regexp -line {^\s*export\s+MACRO_ROWS_HALO_X\s*\??=\s*(\S+)} $settings -> halo_x
  regexp -line {^\s*export\s+MACRO_ROWS_HALO_Y\s*\??=\s*(\S+)} $settings -> halo_y
  report_check keepouts/settings [expr {$halo_x > 0 && $halo_y > 0}] "macro halo $halo_x x $halo_y um"
  set margin_x [expr {round($halo_x * $dbu)}]
  set margin_y [expr {round($halo_y * $dbu)}]
  proc in_halo {box macros margin_x margin_y} {
    foreach macro $macros {
      set keepout [$macro getBBox]
      if {[$box xMax] > [$keepout xMin] - $margin_x && [$box xMin] < [$keepout xMax] + $margin_x &&
          [$box yMax] > [$keepout yMin] - $margin_y && [$box yMin] < [$keepout yMax] + $margin_y} {
        return 1
      }
    }
    return 0
  }

  # Rows are cut around every halo, so legalization can't put a cell there. Cells are judged once they
  # are legal, since global placement still lets them overlap.
  set rows {}
  foreach row [$block getRows] {
    if {[in_halo [$row getBBox] $macros $margin_x $margin_y]} {
      lappend rows [$row getName]
    }
  }
  report_check keepouts/rows [expr {[llength $rows] == 0}] "[llength $rows] rows within an SRAM's halo: [lrange $rows 0 4]"
  if {![string match {*place_gp*} $::env(ODB)] && ![string match {*floorplan*} $::env(ODB)]} {
    set intruders {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [in_halo [$inst getBBox] $macros $margin_x $margin_y]} {
        lappend intruders [$inst getName]
      }
    }
    report_check keepouts/cells [expr {[llength $intruders] == 0}] \
      "[llength $intruders] cells within an SRAM's halo: [lrange $intruders 0 4]"
  }

  set centre [expr {$die_width / 2}]
  check_pins req_* north [expr {$centre - 60}] [expr {$centre + 60}] {M5}
  check_pins rsp_* north [expr {$centre - 60}] [expr {$centre + 60}] {M5}
  check_pins scan_* north 0 $die_width {M5}
} else {
  # Top: a 1:5 strip, head region at the west end, packed partitions
  set aspect [expr {$die_width / $die_height}]
  report_check aspect [expr {$aspect >= 4.95 && $aspect <= 5.05}] [format "width over height %.3f" $aspect]
  report_check partitions/count [expr {[llength $partitions] == 8}] "[llength $partitions] tag_bank instances"

  set head_east $die_width
  foreach inst $partitions {
    set head_east [expr {min($head_east, [um [[$inst getBBox] xMin]])}]
  }
  puts [format "head region ends at x = %.1f um" $head_east]

  # Gaps between partitions
  set worst 0.0
  foreach one $partitions {
    foreach other $partitions {
      if {$one eq $other} {
        continue
      }
      set a [$one getBBox]
      set b [$other getBBox]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
        set gap [um [expr {[$b xMin] - [$a xMax]}]]
      } elseif {$overlap_x > 0 && [$b yMin] >= [$a yMax]} {
        set gap [um [expr {[$b yMin] - [$a yMax]}]]
      } else {
        continue
      }
      set nearest_neighbour 1
      foreach third $partitions {
        if {$third ne $one && $third ne $other} {
          set c [$third getBBox]
          if {$overlap_y > 0 && [$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin]} {
            set nearest_neighbour 0
          }
        }
      }
      if {$nearest_neighbour} {
        set worst [expr {max($worst, $gap)}]
      }
    }
  }
  report_check partitions/gaps [expr {$worst <= 12.0}] [format "widest channel between neighbouring partitions %.1f um, at most 12" $worst]

  # North row mirrored about x so that its pins face the spine
  set wrong {}
  foreach inst $partitions {
    set lower [expr {[um [[$inst getBBox] yMin]] < $die_height / 2}]
    set expected [expr {$lower ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName]:[$inst getOrient]"
    }
  }
  report_check partitions/orientation [expr {[llength $wrong] == 0}] "south row R0, north row MX; off: $wrong"

  check_pins mesh_* south 0 $head_east {M3 M4 M5 M6 M7}
  check_pins d2d_* north 0 $head_east {M3 M4 M5 M6 M7}
  check_pins clk south 0 $head_east {M3 M4 M5 M6 M7}
  foreach pattern {axi_* rst_n cfg_rst_n cfg_clk_phase slice_id* test_mode scan_*} {
    check_pins $pattern west 0 $die_width {M3 M4 M5 M6 M7}
  }
}

# Scan chains
if {[info exists ::env(CHAINS)] && $::env(CHAINS)} {
  set plain 0
  set scan 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      incr scan
    } elseif {[string match DFF* $name] && ![string match *reset_sync* [$inst getName]]} {
      incr plain
    }
  }
  report_check scan/flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops (synchronizers aside)"

  set expected_chains [dict get {tag_bank 4 aphidel_hs 32} $design]
  set stitched 0
  for {set chain 0} {$chain < $expected_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]] > 0} {
      incr stitched
    }
  }
  report_check scan/chains [expr {$stitched == $expected_chains}] "$stitched of $expected_chains scan outputs driven by a chain"
}

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
