# Board drivers and loads

# The output bus drives 10 pF of board in every mode, scan-out included; every other pin sees 5 pF.
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {tx_data[*] tx_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" *]

# spi_sdio carries its 5 pF line as an input too, which a buf_4 would drive with edges beyond the
# pad's input tables (3.5 ns). We take the master's edge at the pad pin's own limit instead.
set_input_transition 2.5 [get_ports spi_sdio]
