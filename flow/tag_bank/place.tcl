# Setup repair after placement
# The stock flow repairs setup again only after the clock tree. The cycle from the SRAM through
# correction and compare is repaired here already, SLVT allowed, so that placement reports the slack
# that the tree starts from, and the cells are legalized again.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
