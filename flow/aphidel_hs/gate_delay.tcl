# Delay in front of late clock gates
# The tree builder put a chain of 16 delay buffers in front of the cfg_clk gate, which clocked its
# registers 370 ps after the rest of the head. Where a gate's registers are later than the head's mean
# by more than a buffer, delay buffers in front of the gate are taken out, one for each 26 ps.
set block [ord::get_db_block]
set buffer_delay 26.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc register_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    } elseif {[[$iterm getMTerm] getName] eq "A"} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend arrivals {*}[register_arrivals [$output getNet]]
      }
    }
  }
  return $arrivals
}

set all {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    lappend all [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set arrivals [register_arrivals [[$inst findITerm GCLK] getNet]]
  if {![llength $arrivals]} {
    continue
  }
  set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
  set count [expr {int(round($late / $buffer_delay))}]
  set clock_pin [$inst findITerm CLK]
  for {set i 0} {$i < $count} {incr i} {
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set buffer [$driver getInst]
    if {![string match delaybuf_* [$buffer getName]]} {
      break
    }
    set input [[$buffer findITerm A] getNet]
    $clock_pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $clock_pin connect $input
    incr removed
  }
  if {$count > 0} {
    utl::info FLW 914 [format "%s: registers %.0f ps after the mean, %d delay buffers taken out." \
      [$inst getName] $late $i]
  }
}
if {$removed} {
  estimate_parasitics -placement
}
