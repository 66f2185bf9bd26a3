# Endpoint check of flat_timing.tcl on a few cells
# Usage: CASE=held|shift|stray sta -no_init -no_splash -exit case.tcl
set case $::env(CASE)
set here [file dirname [file normalize [info script]]]
source [file join $here .. .. scripts flat_libraries.tcl]
set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM
read_liberty [glob $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib*]
read_liberty [glob $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib*]
read_verilog $here/gated.v
link_design [expr {$case eq "stray" ? "stray" : "gated"}]

create_clock -name clk -period 10000 [get_ports clk]
set inputs [get_ports -quiet {enable d scan_in}]
set_input_delay -clock clk -max 3000 $inputs
set_input_delay -clock clk -min 50 $inputs
set outputs [get_ports -quiet {q scan_out stray_q}]
set_output_delay -clock clk -max 3000 $outputs
set_output_delay -clock clk -min 0 $outputs
if {$case eq "stray"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}
if {$case eq "shift"} {
  free_scan_enable {-clock clk}
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set gated [lmap pin {D SI} {get_property [get_pins u_gated/$pin] slack_max}]
puts [format "%s: worst setup %.1f ps, hold %.1f ps; u_gated setup slack at D and SI: %s" $case $setup $hold $gated]
set untimed [check_endpoints {}]
if {[llength $untimed]} {
  puts "FAIL $case: [llength $untimed] untimed, first [join [lrange $untimed 0 4] {, }]"
  exit 1
}
puts "pass $case"
