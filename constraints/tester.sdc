# Tester clocks and budgets for shift and capture

# Three clocks in phase, timed together
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name rx_clk -period 40.0 [get_ports rx_clk]
create_clock -name tck -period 40.0 [get_ports jtag_tck]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

source constraints/derate.sdc
source constraints/board.sdc
source constraints/tester_ports.sdc
