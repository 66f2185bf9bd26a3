# tag_bank scan shift mode, in ps and fF

# Mode
# Shift holds scan_en high, which selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Clock
create_clock -name clk -period 10000 [get_ports clk]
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
set_load 48 [all_outputs]
set_max_transition 240 [all_outputs]

# Port budgets
# The same split as in functional mode, 70% of the period outside the partition and 30% inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 7000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 50 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 7000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Request and result ports
set request_inputs [get_ports {rst slice_id[*] req_*}]
set_input_delay {*}$outside -max 7000 $request_inputs
set_input_delay {*}$outside -min 50 $request_inputs
set result_outputs [get_ports {rsp_* init_done}]
set_output_delay {*}$outside -max 7000 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
