# Aphidel-HS top level (ps, fF)
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# clk
if {$sdc_mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# cfg_clk
# The configuration clock is clk passed by the ICG in cfg_regs every second cycle, so it is
# generated on that gate's output with edges 1, 2 and 5 of clk. Shift opens the gate and has no cfg_clk.
if {$sdc_mode ne "shift"} {
  set cfg_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_cfg_clock_gate*]
  set cfg_gate_output [get_pins -of_objects $cfg_gate -filter "direction == output"]
  create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} $cfg_gate_output
  set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
  set_clock_uncertainty -hold 8 [get_clocks cfg_clk]
}

# cfg_clk hold in the flow after the tree
# With both corners loaded, OpenSTA gives cfg_clk the slow corner's source latency at the fast corner
# too, about 350 ps late, and hold repair then spends its iterations on misses into cfg_clk registers
# that are not there (-323 ps on scan inputs, 8,945 endpoints, run T7). The flow leaves hold into
# cfg_clk to sign-off, which times each corner alone, and to the repair on the routed database.
if {$sdc_mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set_false_path -hold -to [get_clocks cfg_clk]
}

# Test mode
# Functional mode holds the scan controls at 0 and shift at 1. The flow leaves them free so that
# shift paths get hold repair along with the functional ones.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM model has a typical view only, so its cells get 10% each way. It is seen only when
# the partitions are timed flat.
if {[llength [get_lib_cells -quiet */fakeram_256x64]]} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Slew limit
# The partitions' views carry no slew limit on their pins, so the kit's 320 ps is set on the whole
# design. Without it the request nets of the spine reach the far partitions unbuffered.
set_max_transition 320 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Shift times every port alike
if {$sdc_mode eq "shift"} {
  set timed_inputs [get_ports -filter "direction == input" {mesh_* d2d_* axi_* cfg_clk_phase scan_in*}]
  set timed_outputs [get_ports -filter "direction == output" {mesh_* d2d_* axi_* scan_out*}]
  set_input_delay {*}$core_clock -max 3000 $timed_inputs
  set_input_delay {*}$core_clock -min 0 $timed_inputs
  set_output_delay {*}$core_clock -max 3000 $timed_outputs
  set_output_delay {*}$core_clock -min 0 $timed_outputs
}

# Mesh
if {$sdc_mode ne "shift"} {
  set mesh_inputs [get_ports -filter "direction == input" mesh_*]
  set mesh_outputs [get_ports -filter "direction == output" mesh_*]
  set_input_delay {*}$core_clock -max 400 $mesh_inputs
  set_input_delay {*}$core_clock -min 0 $mesh_inputs
  set_output_delay {*}$core_clock -max 400 $mesh_outputs
  set_output_delay {*}$core_clock -min 0 $mesh_outputs
}

# D2D link
if {$sdc_mode ne "shift"} {
  set d2d_inputs [get_ports -filter "direction == input" d2d_*]
  set d2d_outputs [get_ports -filter "direction == output" d2d_*]
  set_input_delay {*}$core_clock -max 500 $d2d_inputs
  set_input_delay {*}$core_clock -min 0 $d2d_inputs
  set_output_delay {*}$core_clock -max 500 $d2d_outputs
  set_output_delay {*}$core_clock -min 0 $d2d_outputs
}

# AXI4-Lite
if {$sdc_mode ne "shift"} {
  set axi_clock [at_mean_arrival cfg_clk]
  set axi_inputs [get_ports -filter "direction == input" axi_*]
  set axi_outputs [get_ports -filter "direction == output" axi_*]
  set_input_delay {*}$axi_clock -max 900 $axi_inputs
  set_input_delay {*}$axi_clock -min 0 $axi_inputs
  set_output_delay {*}$axi_clock -max 900 $axi_outputs
  set_output_delay {*}$axi_clock -min 0 $axi_outputs
}

# Configuration clock phase
if {$sdc_mode ne "shift"} {
  set_input_delay {*}$core_clock -max 500 [get_ports cfg_clk_phase]
  set_input_delay {*}$core_clock -min 0 [get_ports cfg_clk_phase]
}

# Scan
# Outside shift the chain ports get a nominal 100 ps outside at the functional period,
# which is far tighter than shift at 100 MHz and so covers it in the flow.
if {$sdc_mode ne "shift"} {
  set scan_inputs [get_ports {scan_in* scan_en test_mode}]
  set_input_delay {*}$core_clock -max 100 $scan_inputs
  set_input_delay {*}$core_clock -min 0 $scan_inputs
  set_output_delay {*}$core_clock -max 100 [get_ports scan_out*]
  set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
}

# Chains across the spine
# Where a chain crosses the spine, from the head's last flop of the chain into a partition and from
# the partition to scan_out, it takes about 2 ns at the far partitions. These paths carry data only
# in shift: with scan_en held at 0 every scan flop selects D, so a partition's scan_in is never
# captured, which sign-off's equivalence check with scan_en and test_mode held at 0 proves for the
# whole layout, and scan_out carries no data while scan_en is low (interface specification, scan).
# Func therefore cuts them, and shift times them at its 10 ns period. The flow, whose scan_en is free,
# gives them that shift period and budget, so that repair neither chases them at 1 ns nor skips them.
set chain_ends [concat [get_ports scan_out*] [get_pins u_bank*/scan_in*]]
if {$sdc_mode eq "func"} {
  set_false_path -to $chain_ends
}
if {$sdc_mode eq "flow"} {
  set_output_delay {*}$core_clock -max 3000 [get_ports scan_out*]
  set_multicycle_path 10 -setup -to $chain_ends
  set_multicycle_path 9 -hold -to $chain_ends
}

# Scan enable in the flow
# scan_en is held at 0 in func and changes only while the chains shift at 100 MHz. Sign-off has no
# exception here: func holds scan_en constant and shift times its paths at the 10 ns period. The flow,
# which leaves scan_en free so that shift paths get hold repair, gives its paths that same period
# (ten clk or five cfg_clk periods) and the shift budget outside, so that repair works on the timing
# that sign-off checks. Hold stays where it was without the multicycle.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_clock -max 3000 [get_ports scan_en]
  set_multicycle_path 10 -setup -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path 9 -hold -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path 5 -setup -from [get_ports scan_en] -to [get_clocks cfg_clk]
  set_multicycle_path 4 -hold -end -from [get_ports scan_en] -to [get_clocks cfg_clk]
}

# Strap
# slice_id is tied at integration and never changes while clk runs. It is bounded by one core
# cycle in place of a port budget, and its hold checks are dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_ports slice_id*]
set_false_path -hold -from [get_ports slice_id*]

# Resets
# rst_n and cfg_rst_n are asserted asynchronously and enter only the reset synchronizers (and their
# test bypass). Each is bounded by one core cycle, and its hold and removal checks are dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Port gates of the resets
# The synchronizers' outputs also hold the port readies and valids low from the assertion. That path
# is bounded by one core cycle like the rest, counted after the port's own budget, which the bound
# would otherwise take up.
set gated_mesh [get_ports {mesh_req_ready mesh_wdat_ready mesh_rsp_valid mesh_ack_valid}]
set gated_d2d [get_ports {d2d_tx_valid d2d_rx_credit}]
set gated_axi [get_ports {axi_awready axi_wready axi_arready axi_bvalid axi_rvalid}]
if {$sdc_mode eq "shift"} {
  set gate_budgets [list [concat $gated_mesh $gated_d2d $gated_axi] 3000]
} else {
  set gate_budgets [list $gated_mesh 400 $gated_d2d 500 $gated_axi 900]
}
foreach {ports budget} $gate_budgets {
  set_max_delay [expr {1000 + $budget}] -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] -to $ports
}

# The core synchronizer lets go while rst still clears the flops behind the mesh and d2d gates, so
# its release never changes those ports. The path is cut, and assertions in mesh_ingress,
# mesh_egress, d2d_tx and d2d_rx check at every release that the flops are low. The AXI gates have
# synchronizers of their own on cfg_clk beside the ports and stay timed.
set core_release [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*" *u_reset_sync.u_second]
set_false_path -from $core_release -to [concat $gated_mesh $gated_d2d]

# test_mode is held by case analysis in both sign-off modes, at 0 in func and 1 in shift, so its
# paths through the reset bypass to the gated ports are timed in neither. The flow leaves it free
# for hold repair, and cuts its setup to those ports, which no repair could meet in one core cycle.
if {$sdc_mode eq "flow"} {
  set_false_path -setup -from [get_ports test_mode] -to [concat $gated_mesh $gated_d2d $gated_axi]
}
