# Port buffers in the head
# Every port is on the head's edges, so its buffer joins the head's group. The stock flow would buffer
# the ports before global placement, where the new cells join no group and are pushed out of the head
# onto the spine, and where timing-driven placement removes every buffer anyway. So the ports are
# buffered here, after placement, and each buffer starts at its port.
set block [ord::get_db_block]
set head [$block findGroup head]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

buffer_ports

set buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $head addInst $inst
    incr buffers
  }
}
utl::info FLW 909 "$buffers port buffers joined the head."

# Partition input buffers
# Each partition's timing view holds at one input slew, and the spine's last repeater can leave a
# slow edge at the pin (176 ps at u_bank7's req_busy[2] in run T16, where the view assumed none). A
# buffer beside every input pin but the clock gives the pin the sharp edge that the view's 25 ps
# limit asks for. They are not kept from the repair: repair_design stops with RSZ-3006 when a load
# it would buffer is dont_touch (run T18's first start), and the views' limit holds the edge anyway.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set name [string map {[ _ ] ""} [$inst getName]_[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $pin]] \
      -load_pins [list [get_full_name $pin]] -location [list $x $y] \
      -buffer_name pin_buffer_$name -net_name pin_net_$name
  }
}
utl::info FLW 910 "[llength [get_cells pin_buffer_*]] partition input pins buffered."

source $::env(LEVEL_DIR)/scan.tcl
