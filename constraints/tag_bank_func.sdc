# tag_bank functional mode, in ps and fF

# Mode
# Functional mode holds scan_en low, which closes every scan multiplexer and leaves the clock gates
# to their enables.
set_case_analysis 0 [get_ports scan_en]

# Clock, variation, ports and budgets as in the flow
source constraints/tag_bank.sdc
