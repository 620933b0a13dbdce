# Output bus against the forwarded tx_clk

set tx_bus [get_ports {tx_data[*]}]
set_output_delay -clock tx_clk -max 6.5 $tx_bus
set_output_delay -clock tx_clk -min 0.0 $tx_bus

# Two clk periods to the tx_clk rise
# tx_data changes only on a clk edge at which tx_clk rises or stays low, never on the edge before a
# rise (assertions tx_data_stable_before_rise in the bench's tx_receiver and data_settled_before_rise
# in tx_out), so a step is taken by the rise two clk edges after its launch, and the rise on its
# launch edge still takes the step before. With -start both multipliers count clk periods: setup
# 14.544 ns and hold 0 ns.
set_multicycle_path -setup 2 -start -from [get_clocks clk] -to $tx_bus
set_multicycle_path -hold 1 -start -from [get_clocks clk] -to $tx_bus
