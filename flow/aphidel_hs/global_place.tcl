# Port buffers free for repair again
set block [ord::get_db_block]
foreach inst [[$block findGroup head] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

source $::env(LEVEL_DIR)/scan.tcl
