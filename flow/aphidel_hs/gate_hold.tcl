# Clock gate enables
# Repair leaves the enable pins of the clock gates alone, and the cfg_clk gate's enable, launched from
# a register whose clock arrives 130 ps before the gate's, misses hold at the fast corner. Each enable
# that misses gets BUFx2 buffers in front of its pin, about 13 ps each at that corner.
set buffer_delay 13.0
set margin $::env(HOLD_SLACK_MARGIN)
set delayed 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack >= $margin} {
    continue
  }
  set count [expr {int(ceil(($margin - $slack) / $buffer_delay))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [get_full_name $pin]] \
      -buffer_name gate_hold_${delayed}_$i -net_name gate_hold_${delayed}_$i
  }
  incr delayed
  utl::info FLW 913 [format "%s: hold slack %.1f ps, %d buffers." [get_full_name $pin] $slack $count]
}
if {$delayed} {
  estimate_parasitics -placement
}
