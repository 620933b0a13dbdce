# Functional mode

source constraints/clocks.sdc

# Functional mode holds test_mode low, which selects the synchronized resets, the functional outputs
# and the clock gates' own enables.
set_case_analysis 0 [get_ports test_mode]

source constraints/derate.sdc
source constraints/board.sdc
source constraints/rx.sdc
source constraints/tx.sdc
source constraints/jtag.sdc
source constraints/crossings.sdc
source constraints/spi.sdc
source constraints/reset.sdc
source constraints/scan_inputs.sdc
