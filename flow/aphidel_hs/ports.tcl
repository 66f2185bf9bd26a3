# Port buffers in the head
# Every port is on the head's edges, so its buffer joins the head's group. The stock flow buffers the
# ports after this hook, where the new cells would join no group and global placement would push
# them out of the head onto the spine. They are marked dont_touch until placement is done, because
# timing-driven placement first removes every buffer.
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set head [$block findGroup head]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports

set buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  $head addInst $inst
  $inst setDoNotTouch 1
  incr buffers
}
utl::info FLW 909 "$buffers port buffers joined the head."
