# Tester budgets on the pins, in shift, capture and the at-speed window

# Inputs, scan-in on rx_i[3:0] and rx_q[3:0]
set rx_bus [get_ports {rx_i[*] rx_q[*]}]
set_input_delay -clock rx_clk -max 10.0 $rx_bus
set_input_delay -clock rx_clk -min 0.0 $rx_bus
set tap_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock tck -max 10.0 $tap_inputs
set_input_delay -clock tck -min 0.0 $tap_inputs
set core_inputs [get_ports {rst_n spi_sclk spi_sdio}]
set_input_delay -clock clk -max 10.0 $core_inputs
set_input_delay -clock clk -min 0.0 $core_inputs

# Outputs, scan-out on tx_data[7:0]
set core_outputs [get_ports {tx_data[*] tx_clk spi_sdio}]
set_output_delay -clock clk -max 10.0 $core_outputs
set_output_delay -clock clk -min 0.0 $core_outputs
set_output_delay -clock tck -max 10.0 [get_ports jtag_tdo]
set_output_delay -clock tck -min 0.0 [get_ports jtag_tdo]
