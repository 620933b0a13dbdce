# func constraints of oyonnax, with one file left to source
source constraints/clocks.sdc
set_case_analysis 0 [get_ports test_mode]

set_propagated_clock [all_clocks]
