# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M6, so the tree
# builder and the repair after it use the M5 figures.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would delay the SRAMs to the registers' latency with a chain of buffers. They are
# moved to a net of their own, which cts.tcl drives from the port once the register tree is built.
set block [ord::get_db_block]
set sram_clock [odb::dbNet_create $block sram_clk]
$sram_clock setSigType CLOCK
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $sram_clock
  }
}
