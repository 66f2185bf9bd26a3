# Partition pin buffers
# A buffer for a partition pin starts just outside the partition, level with the pin, and is made
# in the database rather than by insert_buffer, whose legalizer stopped on SIGFPE in the flow's
# sessions (run T20) and, with a detailed placement run first, legalized the whole die for each
# buffer. The stage legalizes them all at once.
proc beside_pin {inst iterm} {
  set outline [$inst getBBox]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gap [expr {[[ord::get_db_block] getDbUnitsPerMicron]}]
  set edges [list \
    [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $y] \
    [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y] \
    [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap}]] \
    [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}]]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A BUFx4f named NAME at LOCATION (um) between NET's driver and the given load pins (dbITerms)
proc add_buffer {net loads location name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] ${name}_buffer]
  set output [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign $location x y
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
}

# Partition output buffers
# repair_design leaves a net alone when its driver is a partition's pin, so a long spine net from a
# partition output keeps the partition's own edge over its whole length. Run T16's sign-off found 8
# pins over the 320 ps slew limit, the worst OR4 inputs in the head driven straight from u_bank2's
# rsp_victim_tag outputs over about 170 um (48 fF), and run T20's global routing read 523 ps after
# the slew repair. A BUFx4f beside the partition pin drives each such net instead, and repair_design
# can then put repeaters on it. A net gets one when any load reads more than the bound (240 ps, three
# quarters of the limit, which leaves room for the extracted wire), when the pin itself does, or when
# the net's pins span more than SPAN um (half perimeter of their centres): in run T20, nets that read
# under 240 ps here read up to 430 ps once the slew repair's buffers had been routed again, such as
# u_bank0's bank_victim_dirty[1] into an OR4 in the head, since global routing put them on other layers.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Halfway between START (um) and the centre of the load pins, moved out of any partition it falls in
# In run T21's hold stage a BUFx4f beside the pin still left 6 pins over the limit after global
# routing, up to 385.6 ps: their nets ran about 186 um on M2 from the buffer to OR gates in the head,
# where nets of the same span that global routing put on M6 read 155 ps. Upsizing the buffer to
# BUFx16f took the worst only from 375 to 339 ps, so a net that spans more than SPAN gets a second
# buffer halfway, which halves each wire and quarters its delay.
proc midpoint {start loads} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach load $loads {
    set box [$load getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lassign $start start_x start_y
  set x [expr {int(([ord::microns_to_dbu $start_x] + $x / [llength $loads]) / 2)}]
  set y [expr {int(([ord::microns_to_dbu $start_y] + $y / [llength $loads]) / 2)}]
  set gap [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    break
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc buffer_partition_outputs {bound span} {
  set block [ord::get_db_block]
  set count 0
  set repeaters 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set sta_net [get_nets -of_objects $pin]
      set worst [get_property $pin slew_max]
      foreach load [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {$slew > $worst} {
          set worst $slew
        }
      }
      set length [net_span $net]
      if {$worst <= $bound && $length <= $span} continue
      set name [string map {[ _ ] ""} [$inst getName]_[[$iterm getMTerm] getName]]
      puts "partition output [get_full_name $pin]: [format %.1f $worst] ps, [format %.1f $length] um, buffered"
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      set start [beside_pin $inst $iterm]
      add_buffer $net $loads $start out_$name
      incr count
      if {$length > $span} {
        add_buffer [$block findNet out_${name}_net] $loads [midpoint $start $loads] out_${name}_mid
        incr repeaters
      }
    }
  }
  global_connect
  utl::info FLW 911 "$count partition output nets buffered, $repeaters of them with a repeater halfway."
  return $count
}

# Partition inputs after hold
# A pin passes when its driver is a buffer of x4 or more standing within the given distance, in um.
# Otherwise a BUFx4f goes beside the pin, after whatever drove it, hold buffers included.
proc buffer_partition_inputs {distance} {
  set block [ord::get_db_block]
  set reach [expr {$distance * [$block getDbUnitsPerMicron]}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getName] eq "clk"} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set strong 0
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getBBox]
        set span [expr {abs(([$source xMin] + [$source xMax]) / 2 - $x) + abs(([$source yMin] + [$source yMax]) / 2 - $y)}]
        if {[regexp {^BUFx([4-9]|[12][0-9])f?_} [[[$driver getInst] getMaster] getName]] && $span <= $reach} {
          set strong 1
        }
      }
      if {$strong} continue
      set name [string map {[ _ ] ""} [$inst getName]_[[$iterm getMTerm] getName]]
      add_buffer $net [list $iterm] [beside_pin $inst $iterm] in_$name
      incr count
    }
  }
  global_connect
  utl::info FLW 912 "$count partition input pins given a buffer beside them."
  return $count
}
