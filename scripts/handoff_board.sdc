# The chip on its board, for reading back its timing models

# Clocks, board loads and the output bus come from the chip's own constraints. The input
# delays are those of the interface specification (Input bus, TAP), since the files that
# hold them also constrain pins inside the chip.
source constraints/clocks.sdc
source constraints/board.sdc
source constraints/tx.sdc
source constraints/derate.sdc

set rx_bus [get_ports {rx_i[*] rx_q[*]}]
set_input_delay -clock rx_clk -max 4.5 $rx_bus
set_input_delay -clock rx_clk -min 0.0 $rx_bus

set tap_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock tck -max 40.0 $tap_inputs
set_input_delay -clock tck -min 0.0 $tap_inputs
set_output_delay -clock tck -max 40.0 [get_ports jtag_tdo]
set_output_delay -clock tck -min 0.0 [get_ports jtag_tdo]
