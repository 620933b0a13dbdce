# TAP pins against tck

set tap_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock tck -max 40.0 $tap_inputs
set_input_delay -clock tck -min 0.0 $tap_inputs
set_output_delay -clock tck -max 40.0 [get_ports jtag_tdo]
set_output_delay -clock tck -min 0.0 [get_ports jtag_tdo]
