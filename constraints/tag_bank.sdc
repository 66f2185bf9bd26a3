# tag_bank flow constraints, in ps and fF

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays are derated twice as much to cover the corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Each output drives the longest wire that the top leaves between a partition pin and its first
# buffer, about 170 um of spine (48 fF in run T16). A slow edge grows along it: 329 ps at the pin
# became 406 ps at the head's gate there, so the outputs are also held to 100 ps.
set_load 48 [all_outputs]
set_max_transition 100 [all_outputs]

# Port budgets
# Every path between the top and a partition runs from a flop to a flop in one cycle, and every partition
# port is registered at its first or last flop. The partition keeps 300 ps for the port buffer, the wire
# to or from that flop and its setup or clock-to-output, and the top gets the other 700 ps for the spine,
# so each budget below is 700 ps and the two sides add up to the 1000 ps period.
# The top owns hold on every input. It guarantees each input changes no sooner than 50 ps after the
# clock at the partition's registers, at every corner, and buffers its own short paths to meet that,
# so the partition buys no hold with the setup time of paths that cross the spine.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request from the spine
set request_inputs [get_ports {rst slice_id[*] req_*}]
set_input_delay {*}$outside -max 700 $request_inputs
set_input_delay {*}$outside -min 50 $request_inputs

# Result to the spine
set result_outputs [get_ports {rsp_* init_done}]
set_output_delay {*}$outside -max 700 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan chains
set_input_delay {*}$outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 50 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Scan enable
# scan_en is constant in both sign-off modes and is left free here only so that shift paths get
# hold repair. It has the same budget as every other port.
set_input_delay {*}$outside -max 700 [get_ports scan_en]
set_input_delay {*}$outside -min 50 [get_ports scan_en]
