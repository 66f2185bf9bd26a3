# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on M4 to M6, so the tree
# builder and the repair after it use the M5 figures.
set_wire_rc -clock -layer M5
