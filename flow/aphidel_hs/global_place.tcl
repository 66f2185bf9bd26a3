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

source $::env(LEVEL_DIR)/scan.tcl
