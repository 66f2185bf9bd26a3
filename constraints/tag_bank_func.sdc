# tag_bank functional mode, in ps and fF

# Mode
# Functional mode holds scan_en low, which closes every scan multiplexer and leaves the clock gates
# to their enables.
set_case_analysis 0 [get_ports scan_en]

# Clock, variation, ports and budgets as in the flow
source constraints/tag_bank.sdc

# Output edges
# The flow aims the output drivers at 100 ps into the spine's 48 fF. Sign-off holds them to what the
# top allows: its 320 ps at the far gate, less the 80 ps that 170 um of spine added in run T16 (329 ps
# at u_bank2's rsp_victim_tag[18], 406 ps at the head's gate).
set_max_transition 240 [all_outputs]
