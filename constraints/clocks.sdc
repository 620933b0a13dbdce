# Functional clocks

create_clock -name clk -period 7.272 [get_ports clk]
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
create_clock -name tck -period 100.0 [get_ports jtag_tck]

# Forwarded output clock
# tx_clk is a clk register in tx_out that the receiver sees at the pin. We create it on the port,
# after the pad, because a clock on the register's own output stops the clock tree builder.
create_generated_clock -name tx_clk -source [get_ports clk] -divide_by 2 [get_ports tx_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
