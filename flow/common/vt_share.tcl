# Threshold voltage share
# Counts the standard cells of each flavour by the suffix of their master, leaving out taps, fill and
# other physical-only cells, and sets ::slvt_share in percent.
set flavours {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} continue
  dict incr flavours $flavour
  incr total
}

foreach {flavour label} {L LVT R RVT SL SLVT SRAM SRAM} {
  if {[dict exists $flavours $flavour]} {
    puts [format "%-5s %7d cells %5.1f%%" $label [dict get $flavours $flavour] \
      [expr {100.0 * [dict get $flavours $flavour] / $total}]]
  }
}
set ::slvt_share [expr {[dict exists $flavours SL] ? 100.0 * [dict get $flavours SL] / $total : 0.0}]
