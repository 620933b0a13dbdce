# Input bus against rx_clk

set rx_bus [get_ports {rx_i[*] rx_q[*]}]
set_input_delay -clock rx_clk -max 4.5 $rx_bus
set_input_delay -clock rx_clk -min 0.0 $rx_bus
