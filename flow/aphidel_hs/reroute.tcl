# Global routing from scratch, and the figures after it
# After the setup repair (global_route.tcl), and after the hold buffers and the slew repair
# (hold_route.tcl): every net is routed again with the stage's layer adjustment, so that detailed
# routing finds a guide for each new buffer's nets and the spine trunk keeps its straight route.
proc reroute {congestion_report} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/$congestion_report

  estimate_parasitics -global_routing
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators -digits 1 -format end

  # The partitions' clock: the capture path into each column's south partition.
  foreach bank {0 1 2 3} {
    report_checks -to [get_pins -of_objects [get_cells u_bank$bank] -filter "direction == input"] \
      -path_delay max -format full_clock_expanded -digits 1
  }
}
