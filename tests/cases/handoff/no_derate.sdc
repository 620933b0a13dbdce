# Constraints of the timing views without the on-chip variation
source constraints/clocks.sdc
set_case_analysis 0 [get_ports test_mode]
