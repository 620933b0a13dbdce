# Board drivers and loads

set_load 10.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" *]

# spi_sdio carries the 10 pF line as an input too, which a buf_4 would drive with 13 ns edges, far
# beyond the pad's input tables (3.5 ns). We take the master's edge at the pad pin's own limit instead.
set_input_transition 2.5 [get_ports spi_sdio]
